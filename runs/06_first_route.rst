First route of both levels
==========================

Both levels of the base revision were routed to GDS with three candidates,
on the RTL of about 18:20 on 2026-12-20 (the content of commits fa2bde6 and
751b228, less the axi_wlast change). The sign-off command's slack and
electrical checks, run alone, passed on both.

============================== =========== ===========
figure                         lane        top
============================== =========== ===========
cells                          13,528      28,267
setup slack, sign-off (ps)     +15.1       +96.3
hold slack, sign-off (ps)      +10.1       +10.2
insertion mean, SS / FF (ps)   188 / 103   378 / 221
router DRC markers             0           0
global-route overflow          0           0
hold buffers                   786         2,334
============================== =========== ===========

The top's insertion delay follows the lanes' own (about 190 ps) plus the
path to their clock pins, because its registers are balanced to the lanes'
registers. Most hold buffers sit on scan inputs between neighbouring flops.
The lane's tightest paths are S0 to S1 (segment start to candidate 0's
residual, +18 ps) and S4 to S5 (+23 ps). DRC, LVS, IR drop, equivalence and
the other checks were not run on this layout.
