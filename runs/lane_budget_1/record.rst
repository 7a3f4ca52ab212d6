Lane clock budget 1
===================

The top's side of the clock budget at the lanes' pins (design plan, Clock
tree, Budget at the lane pins), measured on the routed top of
``runs/top_route_3`` (with the lane of ``runs/lane_route_3``) by
``scripts/lane_clock_budget.tcl``, one corner a session::

   BUDGET_CORNER=slow BUDGET_OUT=build/budget/top_route_3 sta -no_splash -no_init -exit -threads 2 scripts/lane_clock_budget.tcl
   BUDGET_CORNER=fast BUDGET_OUT=build/budget/top_route_3 sta -no_splash -no_init -exit -threads 2 scripts/lane_clock_budget.tcl

The script reads the top's final netlist and parasitics, the lane's Liberty
view of the corner and the top's functional constraints, and takes the early
and late arrival of the rising clock edge at each lane's three clock pins.
The budget figures were first taken from this measurement with a budget of
999 ps for every pair; the committed budget
(``constraints/meq_lane.clock_budget.tcl``) is these figures plus 10 ps,
rounded up to 5 ps, and both sessions then ended with
``lane_clock_budget: PASS``.

Worst over the eight lanes, in ps (setup / hold extra):

====================== =============== ===============
Launch to capture      SS              FF
====================== =============== ===============
clk_core to clk_half   66.8 / 22.9     39.8 / 19.1
clk_core to clk_qtr    57.3 / 35.7     39.2 / 20.6
clk_half to clk_core   22.9 / 66.8     19.1 / 39.8
clk_half to clk_qtr    37.5 / 59.7     31.6 / 33.3
clk_qtr to clk_core    35.7 / 57.3     20.6 / 39.2
clk_qtr to clk_half    59.7 / 37.5     33.3 / 31.6
====================== =============== ===============

Per lane, the pins' early and late arrivals are in ``top_route_3.slow.rpt``
and ``top_route_3.fast.rpt``. At SS ``clk_core`` reaches the pins 7 to 25 ps
after the divided clocks, because the top brings each clock's registers,
lane registers included, to one arrival and the lane's ``clk_half`` and
``clk_qtr`` trees are up to 11 ps longer than its ``clk_core`` tree.

The check was also run once at FF with a deliberately tight budget of 10 ps
for every pair (``tests/cases/lane_clock_budget_tight.tcl``): it failed, as it
must, with ``lane_clock_budget: FAIL at the fast corner, 48 lane clock pairs
over their budget`` and exit code 1 (``tight_budget.fast.txt``).
