top-hold-1: hold on the top's scan inputs
=========================================

top-route-4 missed hold at sign-off on two scan inputs, both straight from
the port buffer into the first flip-flop of their chain::

   fail hold/func/SS: -0.008451 ns, scan_in[3] to u_control/u_set_loader/load_taps[16]$_DFF_P_/SI; 2 of 6555 endpoints miss

The path has no common-path credit, because a port's budget counts from a
figure (the spine registers' mean arrival, 493.6 ps at SS) and not from a
clock pin. That flip-flop's clock arrives 63 ps after the reference, and
the port path is 70 ps long::

   493.6   clock network delay (propagated), the reference
    21.1   scan_in[3] (in)
    42.1   input245/Y (BUFx2_ASAP7_75t_L)
     7.6   u_control/u_set_loader/load_taps[16]$_DFF_P_/SI     arrival 564.3
   556.6   clock network delay (propagated), capture
     8.0   clock uncertainty
     8.2   library hold time                                    required 572.8
                                                               slack -8.5

The ECO stage had seen this path at -8.1 ps and repaired it, by its own
figures, to +10.4 ps::

   0 |  0 |  0 | 0 | +0.0% | -8.149 | -10.315 | u_control/u_set_loader/load_taps[16]$_DFF_P_/SI
   final |  0 |  5 | 0 | +0.0% | 10.426 |   0.000 | u_broadcast/column_coef_data[59]$_DFF_P_/D

None of its five buffers went on that path. Replayed in a session of its
own, the repair left the path as it was, but timed the port net of
scan_in[3] afterwards on global-route estimates, 18.8 fF where the
extraction gives 8.3 fF, which added 23 ps to the data path and made it
look met. The ECO's two-corner session with scan_en free is not how
sign-off times the design either, and the flat check counted the same
port budgets from a tile register (483.7 ps), so it read this path 10 ps
worse again (flat-timing-1).

Two changes answer it:

- The path is designed. Each scan input reaches its first flip-flop
  through four BUFx2_ASAP7_75t_R placed beside that flip-flop and kept from
  the resizer (flow/recombiner/place.tcl), about 55 ps at FF and 100 ps at
  SS, against a need of about 20 ps at FF with the 8 ps uncertainty.
- The ECO stage now takes its figures from sign-off's reading: one session
  per mode and corner with that corner alone, the mode's own SDC and the
  extracted SPEF (flow/lib/timing_check.tcl). On top-route-4 that session
  gives sign-off's figure exactly (hold -8.5 ps at SS, -3.2 ps at TT, the
  same two endpoints). Each endpoint it lists under 8 ps gets buffers at
  its pin for its shortfall, unless its setup slack is under 60 ps.

On a build of the new flow with the earlier tile views (top-route-5, a
development build whose sign-off did not run), the ECO's reading before
repair was::

   mode   corner    setup ps  hold ps  slew  cap  clock slew ps
   func   slow           7.4     32.5     2    0  -
   func   fast         171.2      7.4     0    0  -
   func   typical      114.8     20.2     0    0  45.9 (0 over)

The scan inputs no longer bind; the worst hold at FF was an SRAM address
pin at +7.4 ps, which the ECO buffered. On the final database, timed as
sign-off times it, the nine scan inputs read +50.7 to +128.5 ps at SS and
+18.3 to +66.2 ps at FF.

==========================================  =============  ==============
figure                                      top-route-4    top-route-5
==========================================  =============  ==============
scan_in[3] hold, func, SS / FF (ps)         -8.5 / -2.7    +107.8 / +55.7
worst scan input hold, func, SS / FF (ps)   -8.5 / -2.7    +50.7 / +18.3
worst hold before the ECO, SS / FF (ps)     -8.1 / -2.3    +32.5 / +7.4
ECO's own hold after repair / sign-off's    +10.4 / -8.5   one session
==========================================  =============  ==============

The release run's figures are in its own record.
