Lane placement 1
================

The first placement of the lane, on the RTL at NTAPS 3, made by
``make lane-place lane-place-timing`` with the same settings as placement 2.
Synthesis gave 53,897 cells and 6,500 um2 (u_adapt 19,330, u_mimo 14,851,
u_xfir 12,549, u_capture 3,238, u_nco 2,280, u_cfg 1,343, u_tap_xfer 295).
With 3,556 scan flip-flops the die was 78.3 by 156.6 um. At ``3_place`` the
lane had 51,608 cells and 6,627 um2, 56.4% of the core, so the outline script
now takes a growth of 0.98 from synthesis to placement. SLVT was 28.1% of
the cells.

Worst clk_core setup slack was -9.0 ps, at ``ps_data[95]``: the scan chain
from its register ran to a far flip-flop and loaded the output path with
18.7 fF (244 ps of slew). The worst register-to-register path, a MIMO data
register into a partial product, had 76.7 ps. Every other clock pair had more
than 140 ps of setup slack, and hold was at least 40 ps everywhere.
