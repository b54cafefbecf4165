#!/usr/bin/env python3
"""One sign-off run of make signoff-base or make signoff, timed into build/times/STEP.time.

usage: flow/signoff_step.py STEP CONFIG [signoff run options]

The run is left out when its last report passed on the same inputs: every file in the report's own list of input
hashes, and the configuration with the limits that it includes, hash as they did then. A run asked with --release
(the release bars) counts only a report of a release run, and a run of some checks alone (--only) passed when each
check that it ran passed or had nothing to judge. Anything else runs it: no report, a report that failed or was
cut short, a report of a plain run where a release is asked, or any changed input. A run left out appends a line
saying so to the step's time file, so that a make signoff that resumes in a later session keeps the time of the
run that counted.
"""
import hashlib
import json
import subprocess
import sys
import time
import tomllib
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def config_hashes(config):
    """the configuration and the files that it includes, by content"""
    hashes = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if path in hashes:
            continue
        hashes[path] = sha256(path)
        with open(path, 'rb') as handle:
            include = tomllib.load(handle).get('include', [])
        pending.extend([include] if isinstance(include, str) else include)
    return hashes


def out_folder(config, options):
    """the run's folder: --out, or the command's default, build/signoff/ and the configuration's name, which is
    the file's name where the configuration names none (pce_top8.toml builds the top pce_top)"""
    if '--out' in options:
        return Path(options[options.index('--out') + 1])
    with open(config, 'rb') as handle:
        settings = tomllib.load(handle)
    return Path('build/signoff') / settings.get('name', Path(config).stem)


def current(report, config_record, hashes, release=False, only=False):
    """True when the last report passed, as a release run where one is asked, and none of its inputs changed
    since. A run of some checks alone (only, as make signoff's record runs) ends PARTIAL, and counts as passed
    when every check that it ran passed or had nothing to judge."""
    if not report.is_file() or not config_record.is_file():
        return False
    data = json.loads(report.read_text())
    if not data.get('inputs'):
        return False
    if only:
        statuses = [check.get('status') for check in data.get('checks', {}).values()]
        if data.get('verdict') != 'PARTIAL' or 'pass' not in statuses or \
                any(status not in ('pass', 'n/a') for status in statuses):
            return False
    elif data.get('verdict') != 'PASS':
        return False
    if release and data.get('release') is not True:
        return False
    if json.loads(config_record.read_text()) != hashes:
        return False
    for path, digest in data['inputs'].items():
        if not Path(path).is_file() or sha256(path) != digest:
            return False
    return True


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    step, config, options = sys.argv[1], sys.argv[2], sys.argv[3:]
    out = out_folder(config, options)
    times = Path('build/times')
    times.mkdir(parents=True, exist_ok=True)
    config_record = out.parent / f'{out.name}.config.json'
    hashes = config_hashes(config)
    if current(out / 'report.json', config_record, hashes, '--release' in options, '--only' in options):
        with open(times / f'{step}.time', 'a') as handle:
            handle.write(f'{step}: {out}/report.json passed on these inputs, not run again\n')
        print(f'{step}: {out}/report.json passed on these inputs, not run again')
        return 0
    config_record.unlink(missing_ok=True)
    start = time.monotonic()
    with open(times / f'{step}.log', 'w') as log:
        code = subprocess.call(['signoff', 'run', config, *options], stdout=log, stderr=subprocess.STDOUT)
    with open(times / f'{step}.time', 'a') as handle:
        handle.write(f'{step} {round(time.monotonic() - start)} s\n')
    config_record.write_text(json.dumps(hashes, indent=1, sort_keys=True) + '\n')
    lines = (times / f'{step}.log').read_text().splitlines()
    print('\n'.join(lines[-3:]))
    return code


if __name__ == '__main__':
    sys.exit(main())
