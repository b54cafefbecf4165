#!/usr/bin/env python3
"""The rule by which make signoff leaves out a sign-off run (flow/signoff_step.py): only a report that passed, on
inputs and a configuration that hash as they did, is current. Each case that must run again is a bad input to the
rule and must come out as not current. A run asked with --release counts only a release run's report, and a run of
some checks alone (--only) counts when each check that it ran passed. The run's folder must be the one that the
command writes by default."""
import hashlib
import json
import os
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'flow'))
import signoff_step  # noqa: E402


def main():
    failures = []
    os.chdir(Path(__file__).resolve().parent.parent)
    for config, wanted in (('signoff/pce_beam.toml', 'build/signoff/pce_beam'),
                           ('signoff/pce_top.toml', 'build/signoff/pce_top'),
                           ('signoff/pce_top_rev_b.toml', 'build/signoff/pce_top_rev_b'),
                           ('signoff/pce_top8.toml', 'build/signoff/pce_top8')):
        got = str(signoff_step.out_folder(config, ['-j', '3']))
        print(f"{'pass' if got == wanted else 'FAIL'} folder of {config}: {got}, expected {wanted}")
        if got != wanted:
            failures.append(config)
    with tempfile.TemporaryDirectory() as folder:
        os.chdir(folder)
        Path('limits.toml').write_text('[routing]\ntop_layer = "M7"\n')
        Path('run.toml').write_text('include = "limits.toml"\nname = "case"\n')
        Path('final.odb').write_bytes(b'layout')
        report = Path('out/report.json')
        report.parent.mkdir()
        record = Path('out.config.json')

        def write(verdict, release=False, checks=None):
            digest = hashlib.sha256(b'layout').hexdigest()
            report.write_text(json.dumps({'verdict': verdict, 'release': release, 'inputs': {'final.odb': digest},
                                          'checks': checks or {'slack': {'status': 'pass'}}}))
            record.write_text(json.dumps(signoff_step.config_hashes('run.toml')))

        def expect(label, wanted, release=False, only=False):
            got = signoff_step.current(report, record, signoff_step.config_hashes('run.toml'), release, only)
            print(f"{'pass' if got == wanted else 'FAIL'} {label}: current {got}, expected {wanted}")
            if got != wanted:
                failures.append(label)

        write('PASS')
        expect('unchanged inputs after a pass', True)
        expect('a plain run\'s pass where a release is asked', False, release=True)
        write('PASS', release=True)
        expect('a release run\'s pass where a release is asked', True, release=True)
        expect('a release run\'s pass where a plain run is asked', True)
        write('PARTIAL', checks={'slack': {'status': 'pass'}, 'record': {'status': 'n/a'}})
        expect('a run of some checks, all passed, asked again', True, only=True)
        expect('a run of some checks where a whole run is asked', False)
        write('PARTIAL', checks={'slack': {'status': 'pass'}, 'power': {'status': 'fail'},
                                 'record': {'status': 'n/a'}})
        expect('a run of some checks with a failed check', False, only=True)
        write('FAIL')
        expect('a failed report', False)
        write('PASS')
        Path('final.odb').write_bytes(b'layout, changed')
        expect('a changed input file', False)
        Path('final.odb').write_bytes(b'layout')
        Path('limits.toml').write_text('[routing]\ntop_layer = "M6"\n')
        expect('a changed included limits file', False)
        write('PASS')
        record.unlink()
        expect('no configuration record (a run cut short)', False)
        write('PASS')
        report.unlink()
        expect('no report', False)
    if failures:
        print(f'FAIL signoff_step: {len(failures)} of 15 cases')
        return 1
    print('PASS signoff_step: 15 cases')
    return 0


if __name__ == '__main__':
    sys.exit(main())
