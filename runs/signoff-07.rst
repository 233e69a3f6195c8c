signoff-07: the recorded sign-off run
=====================================

signoff-07 judged route-07 (RTL 4ad5715, flow and bench at 7aaff27) with the
bench that catches the last reachable mutants, and wrote its figures to
``runs/signoff.csv`` with ``--record``. Every check passed::

    PASS  slack        36 of 36 items passed, 518 s
    PASS  ir           2 of 2 items passed, 1353 s
    PASS  drc          3 of 3 items passed, 1940 s
    PASS  mutants      2 of 2 items passed, 2062 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cacao_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
figure                      signoff-06      signoff-07
==========================  ==============  ==============
setup, worst (func SS)      +114.9 ps       +114.9 ps
hold, worst (FF)            +8.4 ps         +8.4 ps
static drop, worst rail     2.79%           2.79%
power on the workload       89.6 mW         89.6 mW
mutants, all and control    93% and 90%     93% and 90%
coverage, lines, branches   100%, 99.4%     100%, 99.4%
placed cells                47,881          47,881
==========================  ==============  ==============

What was not checked: the DRC deck ran on 72 of the die's 360 windows, as
the command draws them. The macros have no transistor layout, so DRC and LVS
see only their pins. SRAM timing, power and drop rest on typical-only views
and are estimates.
