flow-checks: the flow's stops on bad inputs
===========================================

Each of the flow's own stops was run once on a copy of a good stage with one
fault put in by hand, outside the repository. Each ended the session with
exit 1.

=====================================  ====================================================================
Fault                                  What the flow printed
=====================================  ====================================================================
output delay left off ``dec_data``     ``timing is incomplete, see .../negative.constraints.rpt:``
                                       ``Warning: There are 64 output ports missing set_output_delay.``
``rst_n`` misspelt in the SDC          ``get_ports reset_n matches nothing``
a macro moved onto its column partner  ``illegal macros: u_llr_buf1.u_sign overlaps u_llr_buf1.u_mag``
one flop's VDD pin disconnected        ``1 supply pins are unconnected, such as u_core.llr_rd_q\[0\]$_DFF_P_/VDD``
period cut to 600 ps, global route     ``setup misses by more than 30.0 ps at global routing``, at
                                       -118.7 ps, before the guides and the database are written
1,000 ``BUFx24`` cells added to the    ``the netlist no longer fits the fixed outline: 49.32%``
synthesized netlist, floorplan         ``expected, 48.5% at most``
=====================================  ====================================================================

The first run also showed that the timer's check report picked up library
notes printed during the timing update (STA-1122 on the fast corner's XOR
cells). The check now updates timing before it writes the report and reads
only the check's own lines.

The stop at global route takes its limit from the constraints' period since
release 6.0's flow (5% of it, 40 ps at 0.800 ns), where it was a fixed 44 ps
before. Its row was run again then, on the clock stage of release 6.0's block
with the period cut to 600 ps in a copy of the functional constraints
(``make BUILD=build/stopcheck SDC_FUNC=build/stopcheck/cut_func.sdc
build/stopcheck/groute.odb -o build/stopcheck/clock.odb``). The first run
stopped at the fixed 44 ps and -144.3 ps.
