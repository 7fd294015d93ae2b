Hand-Off 03: Timing Views Within 20 ps
======================================

``make check-view-timing`` times each Liberty view under its level's
hand-off SDC and compares every port's worst setup and hold slack with the
plain session of the hand-off netlist (Siracusa-MRC Integration Notes,
section 7.4). In release 1.0.3 it failed 6 of its 12 sessions, on three
causes. This record gives each cause, its fix, and a build of both levels
with all three fixes (run ``entry02``), on which the check passed every
session.

1. Causes and Fixes
-------------------

The partition's ``clk`` pin drove 529 um of trunk to the tree's first
buffer, and the view gives the pin one capacitance (80 fF at the slow
corner), which cannot carry the trunk's resistance. Every port of the
partition's view read the clock about 11 ps late, and with the view's
single late derate the ``buf_rdata`` outputs reached -23.9 ps (26 port
checks beyond 20 ps in functional mode, 25 in scan shift mode). The clock
tree stage now puts a ``sg13g2_buf_16`` just inside the core at the pin,
ahead of the tree's first buffer, and the trunk router draws both nets
(``flow/backend/cts_post.tcl``, ``flow/backend/route_pre.tcl``). Run
``entry01`` tried it on the partition alone (run record Flow 07,
section 7).

The view session left out every exception of the hand-off SDC, since some
name the level's inside. The top's handshake outputs (``s_axi_bvalid`` and
the others) then read up to 7.2 ns apart in setup: the netlist's worst
path there is the reset's ``set_max_delay`` path from ``aresetn``. The
view holds a combinational arc from ``aresetn`` to each of them, but
``aresetn`` has no input delay, so without the exception the arc was not
timed. ``flow/handoff/view.tcl`` now
keeps each exception whose every object is a port or a clock (7 in the
top's functional SDC, 4 in its scan shift SDC, none in the partition's).

OpenSTA credits each path between a port delay on a generated clock and a
register with the spread of that clock's arrivals at its source pin, as if
the port were clocked there. For ``aclk`` that is the clock gate's output,
and the credit is 0.2818 ns at the slow corner of release 1.0.3 (0.1165 ns
typical, 0.1149 ns fast). Sign-off and the plain session take it; the view
session, where ``aclk`` is a virtual clock, did not, so the 188 AXI4-Lite
port checks on ``aclk`` and those of ``scan_in[4]`` and ``scan_out[4]``
read 278 to 300 ps pessimistic at the slow corner and 99 to 121 ps at the
others. ``scripts/handoff_sdc.py`` now states the credit in each corner
block of the hand-off SDC (``mrc_reconvergence_credit(aclk)``), and the
view session gives it to the virtual clock as network latency, early later
and late earlier, so that paths under ``-ignore_clock_latency`` take none,
as in the netlist.

2. The Two View-Check Fixes on Release 1.0.3
--------------------------------------------

Both fixes of the view session were first run on the hand-off folders of
the release 1.0.3 build, whose layouts have no entry buffer. Port checks
beyond 20 ps in the top's functional sessions, at each corner:

==========================================  ====  =======  ====
View session                                Slow  Typical  Fast
==========================================  ====  =======  ====
release 1.0.3                               212   212      212
exceptions on ports and clocks kept         207   207      207
``aclk`` credit alone                       5     5        5
both                                        0     0        0
==========================================  ====  =======  ====

With the credit alone, the 5 left are the handshake outputs' setup; with
the exceptions alone, the 207 are the ports on ``aclk``. The plain
sessions' reports were unchanged, since they ignore the stated credit, and
``make check-handoff`` still passed 12 of 12. The partition's sessions and
the top's scan shift sessions read as before (partition -23.9 ps, 26 and 25
checks; top scan shift -20.7 ps, 1 check at the fast corner).

3. Run ``entry02``
------------------

Run ``entry02`` continued run ``entry01``'s build folder at a lower
priority: the partition's layout and views as in run ``entry01``, and the
top's back end from synthesis on, since the top is placed on the
partition's hand-off views, then its closing stage, extraction and views.
The view check with both fixes, largest difference in ps, view minus
netlist, and port checks beyond 20 ps:

===========  =====  ================  ================  ================
Level        Mode   Slow              Typical           Fast
===========  =====  ================  ================  ================
partition    func   -11.7, 0          -3.3, 0           -7.6, 0
partition    shift  -11.7, 0          -3.3, 0           -7.6, 0
top          func   -17.7, 0          -13.2, 0          -17.0, 0
top          shift  -17.7, 0          -13.2, 0          -19.1, 0
===========  =====  ================  ================  ================

``handoff_views.py: 12 passed, 0 failed``. The ports on ``aclk`` read -17.7
to +8.9 ps at the slow corner, -4.6 to +3.8 ps at the typical and -9.0 to
+14.0 ps at the fast. The largest difference left, -19.1 ps at
``scan_out[5]`` in scan shift mode at the fast corner, is 0.9 ps inside the
limit; like ``scan_out[4]`` it is an output of the top's own logic, whose
``clk`` pin is also one lumped capacitance in the view.

The partition's release run of ``signoff`` on run ``entry02``, with its
views in ``views/``, passed all 32 checks, ``rebuilt`` and ``record``
included (``--record`` had written its figures first). The top's figures
come from ``signoff run ... --record --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions,levels``
on that partition run, the flat ones from ``make check-flat`` on the top's
extraction for its views. Against release 1.0.3:

=====================================  ===============  ===============
Figure                                 Release 1.0.3    ``entry02``
=====================================  ===============  ===============
partition ``clk`` pin in the view,     80.1 fF          17.7 fF
slow
partition setup slack, slow            0.680 ns         0.607 ns
partition hold slack                   0.067 ns         0.089 ns
partition power, typical               36.43 mW         36.45 mW
top setup slack, slow                  0.256 ns         0.473 ns
top hold slack (shift, fast)           0.020 ns         0.035 ns
top power, typical                     205.21 mW        205.18 mW
top wire length                        4.0396 m         4.0374 m
top trunk nets                         27               31
delay cells of the top's closing       50               3
stage
flat setup, slow                       0.256 ns         0.473 ns
flat hold (shift, fast)                0.014 ns         0.008 ns
clock insertion, latest register       3.087 ns         2.943 ns
clock skew, whole hierarchy            0.619 ns         0.386 ns
=====================================  ===============  ===============

The partition's setup fell by 73 ps; its tree was built again behind the
entry buffer, and no single cause was looked for. The top's clock balancing changed with the partitions' latency.
In release 1.0.3 it put a delay cell at ``u_chan0``'s clock pin that
brought that partition's registers to 3.386 ns against a target of
3.152 ns, and the latest register and the skew of the whole hierarchy were
``u_chan0``'s. In run ``entry02`` it put its delay cells ahead of the
region buffers only (four more trunk nets), and each partition's registers
came within 38 ps of the target. The top's worst setup path still runs
within the ray tracker (``rc_shift[2]`` to ``rc_steps[8]``, 34 cells). Its
flat hold in scan shift mode at the fast corner is 8 ps, against 35 ps in
sign-off, which times the partitions by their views; the closing stage's
20 ps margin is held against the views.

The partition's checks (placement, floorplan, scan shift of 4 chains,
trunk of 3 segments) and the top's (placement, floorplan, trunk of 31
nets) passed on run ``entry02``.

4. The Credit at the Inputs
---------------------------

The credit is the timer's and not the chip's, since a fabric clock shares
no clock path with the block's registers. The output budgets on ``aclk``
give it back, as section 7.3 of the integration notes describes, but the
input budgets keep it, in sign-off as in the hand-off SDC. The AXI4-Lite
inputs therefore read better at sign-off than the chip will find them, by
the credit, in setup and hold. On release 1.0.3 their least margin is the
fast corner's hold, 0.173 ns at ``s_axi_wdata[5]``, or 0.058 ns without the
credit; setup has over 6.5 ns. The project's SDC still counts the budgets
as the sign-off tool's port budgets do (from the mean clock arrival, by a
reference pin), and was not changed. The integration notes state the
credit for the chip.

5. Not Run
----------

On run ``entry02``: the top's whole sign-off run (only the groups named
above), its scan shift simulation, the strict antenna checks of both
levels, the antenna margin report, the kit's extra DRC rules at the top,
and ``make check-handoff``, whose top sessions need the top's sign-off
run. The kit's extra DRC rules ran on its partition (``signoff run
signoff/mrc_channel.toml --only drc``, three jobs) and passed its 3 items
in 701 s. Run ``entry02`` was built in steps on a build folder that also
held runs ``repeat02`` and ``entry01``, at lower priority beside other
runs. Release 1.0.4's build, from an empty build folder, then gave the
same routed layouts and the same views byte for byte; the build and the
runs after it ran every one of these on that layout (run record Release
1.0.4).
