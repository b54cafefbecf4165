r14: r13's top with the kit's slew limit set for repair at global route
=====================================================================

r13's first route left one cell pin over the kit's 320 ps at SS, inside
``u_beam[4]`` behind its ``scan_in[0]`` (runs/r13 record). r14 is r13's top
again from the global route stage, in the working build, with
``set_max_transition 320`` on the design before repair there (commit
ee81129), so that repair would see the partitions' input pins, whose
timing views set no limit. Synthesis to the clock tree are r13's.

Global route
------------

Repair did not act on the nets it was meant for. At r14's global route
estimate the partition inputs read:

.. code-block:: text

   u_beam[5]/scan_in[0]   469.2 ps   scan_in[5] port buffer to the pin, 206 um on M2
   u_beam[0]/scan_in[0]   449.9 ps   scan_in[0] port buffer to the pin, 179 um on M2
   u_beam[1]/scan_in[0]   284.4 ps
   u_beam[4]/scan_in[0]   230.3 ps   routed on M6 this time (r13: 566 ps, M2)

Run alone on r14's global route database, ``repair_design -slew_margin
35`` with the same limit found one slew violation elsewhere and left both
pins as they were. ``u_beam[4]``'s net came out on M6 by the router's own
layer assignment, not by repair. The limit does reach some nets: without
it, a later global route left the reset net into the partitions at 438 ps
(the release build's first try of r15). Setup WNS at global route +7.2 ps
at SS inside the 100 ps port margin, hold +10.2 ps SS and +9.4 ps FF, no
overflow, 750 s.

Detailed route and ECO
----------------------

.. code-block:: text

   detailed route pass   0      1     2    3   4   5   6   7
   r14                 11362  1436   948   26  13   8   8   0   (4,864 s, twelve threads)

The post-route ECO swapped 42 cells (9 SL to R, 28 L to R, 5 SL to L) and
left one hold endpoint under its 4 ps target
(``u_rec_pass.stage1_data[25]_reg/D``) and no pin over the slew limit:
setup WNS +47.6 ps at SS, hold WNS +3.0 ps at FF, on the flow's extraction.
26,938 top cells (r12: 26,460; 1,762 hold buffers, 817 clock buffers, 347
clock delay cells).

Own checks on the final layout
------------------------------

On sign-off's extraction of r14 (``make -k checks`` with the final
databases, run by hand beside the top's sign-off):

.. code-block:: text

   flat timing, func SS   setup +20.5 ps, hold +8.2 ps; 0 output ports and 0 cell pins over 320 ps
                          worst output slew 242.3 ps (scan_out[2]); r12: 365.5 ps, 2 ports over
   flat timing, func FF   setup +216.3 ps, hold +1.9 ps
   flat timing, shift     SS hold +11.8 ps, FF hold +1.9 ps, no slew over the limit
   port paths at SS       in_* +121.0 / +16.2, in_ready +194.9, out_* +156.7 / +115.2,
   (setup / hold, ps)     out_ready +116.5 / +58.1, rec_in +233.0 / +12.9, rec_out +152.3 / +125.2
   port paths at FF hold  in_* +3.9, out_ready +22.4, rec_in +3.1, out_* +52.5
   reset-x, SLVT (0.25% / 0.26%), scan shift (4 and 10 chains) and scan trace: pass
   flat clock at SS       clk_core partitions' means within 15.9 ps of the top's (u_beam[4]); clk_rec spread 14.2 ps
   flat clock at FF       clk_core partitions' means within 11.2 ps of the top's (u_beam[5]); clk_rec spread 11.7 ps
   hold buffers by class  1,762 at the final stage: scan links 1,125, port inputs 107, register paths 530
                          (r12: 1,424; 809, 134 and 481)
   make -k checks         exit 0, 2,246 s

So r14 meets the slew limit at every port and every cell pin, but only
because one of the three long scan input nets took M6; the other two stay
on M2 under the limit after extraction. That margin is not the flow's
doing, so the flow of r15 (commits a15ac9d and d0b776f) puts a BUFx4
halfway along every net into a partition input that reads over 320 ps at
the estimate, beside the limit. A global route probe with it on r13's
clock-tree database buffered the three nets (450, 566 and 469 ps) and left
the worst partition input at 284 ps, with setup and hold at global route
unchanged. r15 is the release build's flow and has not been routed in the
working build.

Sign-off
--------

``signoff run signoff/pce_top.toml -j 6 --record`` started at 07:52 on
r14's final database, beside the release build's top route (at low
priority). Its DRC had finished 60 of its 337 windows by 08:33, 26 minutes in, at six
jobs, which put its end well after this session's landing, so r14 has no sign-off
verdict and no figure from sign-off stands for it. Its parasitics (SS,
TT, FF) were written before the DRC began and are the ones that the own
checks above read.

The working build's ``make signoff`` that made this run was stopped after
the top's GDS: its revision B step found the top's scripts changed by
r15's commits and began the top again from the clock tree, which would
have been r15 in the working build beside the release build's own r15.
The sign-off run went on by itself.
