==================
Verification notes
==================

The engine is verified by the lane and top testbenches on RTL and on the
synthesized and final netlists, by sign-off's coverage and mutant checks, and
by the project's own scripts for scan shift, reset and flat timing. This
document gives what those checks leave uncovered and why, so that a later
change can be judged against it.

Mutants that survive
====================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the testbenches must catch 26 and 14 of them. In the top's sign-off run
``runs/signoff_top_3`` the benches caught 26 of the 30 and 18 of the 20. The
survivors are the following.

======== ============================================ ==========================================
Draw     Mutant                                       Why no test catches it
======== ============================================ ==========================================
all      a bit of ``u_mimo.sum`` inverted in the      It changes the result only for sums that
         comparison of the partial-sum clamp          no input can form at ``NTAPS`` 2.
all      a bit of the clamp's negative limit          The same, since no sum at ``NTAPS`` 2
         inverted                                     reaches the negative limit.
all      the tap hand-off clock gate's enable stuck   The coefficient registers then reload
         at 1                                         equal values in the cycles between loads.
all      a FIR valid bit's reset lost                 The stage before clears the valid bit one
                                                      edge into any reset of the specified
                                                      length.
control  a FIR valid bit's reset lost                 As above.
control  the reset value of ``u_adapt.tap_snap_q``,   The tap manager overwrites the snapshot
         the snapshot command register, inverted      copy before it reads it.
======== ============================================ ==========================================

The testbench case ``record_host`` checks what the host's writes into the
recording bank leave in the SRAMs. It does not check the edge at which the
bridge starts each access. A claim flag that holds the host back longer than
needed would pass it, and how many of its writes meet a pending group depends
on the script's timing (12 of 32 halves in bank B under the mutant that the
case was written for).

What the project's own checks do not cover
==========================================

The four-state reset simulation (``scripts/reset_sim.sh``) finds the control
registers by name. ``u_tapmgr.lane_q``, ``tap_q`` and ``addr_tap_q`` are
unknown after reset, and the tap manager loads them before it uses them.

The scan flush (``scripts/scan_flush.py``) shifts a pattern through every
chain of a final netlist without cell delays. It checks that each chain is
connected and in order, not its timing, which sign-off's shift mode checks.

Flat timing (``scripts/flat_timing.tcl``) reads the kit's sequential
libraries with the clock gate's conditional clock arc removed, because
OpenSTA otherwise passes no ``scan_clk`` edge through a gate whose test
enable is held at 1. A register without a propagated arrival makes the run
fail, so every register is measured in both modes.
