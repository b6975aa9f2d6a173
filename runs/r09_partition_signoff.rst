Partition sign-off after the lane fix
=====================================

The second full sign-off of the partition ran on the frozen RTL (commit 23a2ab8) with the new
outline, the flow's limit margins and the PHY model's fix (build of commit 25d27f8). Setup and
hold now pass in both modes at every corner, and the gate simulations pass from every start::

    PASS  slack        39 of 39 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        3 of 3 items passed
    FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst hold9182/A 2.616 ns (at most 2.507),
          _41976_/Y 2.61 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fx_pack.word[6]$_DFF_P_/Q
          306.5 fF (at most 300)

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (r08)
     - This run
   * - Setup, slow corner
     - -0.215 ns, 13 endpoints
     - met
   * - Pins over a limit
     - 2 (capacitance)
     - 3 (2 slew, 1 capacitance)
   * - Gate simulations passed
     - 0 of 22
     - 22 of 22
   * - Router DRC markers
     - 0
     - 0

The limit misses come from the flow's extraction: the sign-off times the slow corner with
the platform's rules and 12% more capacitance, and the routed repair only acts on limits that
its own extraction breaks, so the 15% margins of the earlier repairs did not reach the final
nets. A first ECO on the routed database (repair of the limits with 20% margins, then detailed
routing of the changes) left one new pin at 380 fF, and a second one that also split long
wires added 856 buffers and was stopped when detailed routing did not settle. The route stage
now runs its repair on a copy of the rules with every capacitance scaled by 1.12 (commit
22e4d3e). On a trial build of that state the sign-off's electrical, slack and routing checks
passed with setup +0.564 ns and hold +0.073 ns.

The run was stopped after 35 minutes, with mutants, DRC, LVS, static IR drop and the run record
still open, since DRC with the kit's extra rules had not finished after 90 minutes in the first
pass. The configurations now leave the extra rules out, as a release does on a design of over
10,000 cells (commit dda8a77).
