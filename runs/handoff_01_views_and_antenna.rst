Hand-Off 01: Views, Constraints and Antenna
===========================================

This record covers the changes made after release 1.0 to the hand-off set
and to the antenna repair, and the rebuild of both levels that they caused
(run ``hand01_rebuild``). The rebuild ran stage by stage on this machine
from the release 1.0 build, each stage redone where the content of its
inputs had changed. It is not a release build: release 1.0.1 is built from
an empty ``build/`` by ``make signoff SIGNOFF_FLAGS=--release`` on the
commit that states it.

1. What the Release 1.0 Views Got Wrong
---------------------------------------

Reading the release 1.0 views against the netlists they came from showed
four faults, all in how ``write_timing_model`` was driven.

- The arcs were nominal. ``write_timing_model`` sets the session's derates
  aside while it builds the model: models written with derates of 0.95 and
  1.113, of 1.0, and of 0.5 and 2.0 were byte-identical. The header of every
  view said the arcs included the derates, and the integration notes told
  the chip not to derate the block again.
- Every output table counted the SDC's 20 fF output load on top of the load
  that the table is indexed by, since the model keeps ``set_load``. The
  partition's ``clk`` to ``dmp_valid`` read 1.338 ns at 1 fF, against
  1.247 ns without the load, at the slow corner.
- The partition views that the top's flow and sign-off read counted the
  SDC's port driving cell into every input arc but that of ``clk``.
- The order of a pin's timing groups follows the addresses of OpenSTA's
  clock edge objects (a ``std::map`` keyed by pointer), which is why the
  clean rebuild of de48f72 listed the two groups of the top's ``rst_n`` in
  the other order.

The top's sign-off run took the partition's arcs from those views. Its hold
at the partition outputs was therefore optimistic by up to the 20 fF of
extra load, and its setup checks at the partition inputs left out the
derates of the paths inside the partition (setup at ``rc_valid`` 0.195 ns
nominal, 0.314 ns derated). Flat timing, which reads both netlists, had
passed on the same layouts (+0.161 ns setup, +0.042 ns hold), so no path of
release 1.0 is known to fail.

2. Changes
----------

The views and constraints:

- ``flow/common/timing_model.tcl`` writes each model twice in one session,
  once as it is and once with every arc annotated at its derated delay. The
  annotated session must give the derated worst setup and hold slack to
  0.1 ps, and a wrong derate (1.2 on data cells) stops it. The timing checks
  come from the second model and the delay arcs from the first
  (``scripts/liberty_checks.py``). The chip derates the delay arcs as its
  own cells and applies no ``cell_check`` derate to the block; both levels'
  views and the partition views that the top reads follow this.
- Both view writers skip the SDC's ``set_driving_cell`` and ``set_load``.
  The hand-off views hold each input at the transition that its driving cell
  gives (``flow/views/port_slews.tcl``), since the model's checks are
  scalars: the ideal edge at ``clk`` had left the partition's first clock
  buffer 70 ps fast.
- Each level has a shift-mode view at each corner
  (``LEVEL_shift_CORNER.lib``), and every view's timing groups are sorted by
  related pin, type and sense (``scripts/liberty_sort.py``).
- Each hand-off folder holds one standalone SDC a mode, written from the
  project's constraints as sign-off reads them (``make handoff-sdc``), in
  place of the copy of the project's constraint files.

The layout:

- Every signal pin of both abstracts carries antenna figures
  (``flow/common/antenna_lef.tcl``).
- The router's antenna repair after detailed routing, and the closing
  stage's, work to 95% of each cumulative metal ratio and give the kit's
  ratios back before the database is written
  (``flow/common/antenna_margin.tcl``). OpenROAD's check leaves out the
  gate's own Metal1, which the kit's deck counts: ``net8313`` of the
  partition read 199.78 there and 200.29 in the deck.
- The closing stage counts fanout without antenna diodes, as sign-off does.
- The top draws its trunk again after moving a driver for which no spine
  is free (section 5).

3. Antenna
----------

The strict check (``make check-antenna``: the kit's deck with the credit
for a driver that only a higher metal joins removed, written at run time)
was run on the release 1.0 GDS first, and then on the rebuild. The worst
ratio of each level and net kind is listed in the following table.

===========  ===========  =====  =========  =========  ==========================  ======
Level        Build        Trunk  Partition  Partition  Other                       Time
                                 inputs     outputs
===========  ===========  =====  =========  =========  ==========================  ======
partition    release 1.0  none   none       none       200.29, ``net8313``         4 min
top          release 1.0  none   none       none       200.29, the partition's     17 min
                                                       ``net8313`` in 4 copies
partition    rebuild      none   none       none       none                        5 min
top          rebuild      none   none       none       none                        26 min
===========  ===========  =====  =========  =========  ==========================  ======

"None" means that the deck marked no net of that kind. The deck marks only
ratios over the kit's limit of 200 on metal and 20 on vias, so the worst
ratio below the limit is not known. On the release 1.0 partition,
``net8313`` (driven by ``place8314``, a ``sg13g2_buf_4``, to eight gates)
joined its driver only on Metal4 and left 197.79 um2 of Metal3 over the
gate of ``_19395_``, which OpenROAD's check read at 199.78. On the rebuild
the router's repair at 95% of the ratios found 4 nets in the partition and
inserted 4 diodes, and 20 and then 2 nets at the top, with 33 diodes. The
partition's ``clk`` pins at the top, which get no diode, were not marked.

4. Sign-Off and Checks
----------------------

Both levels were signed off by release runs of ``signoff`` on the
rebuild's closing-stage databases (partition 17 min at five jobs, top
22.5 min at ten). The top's figures had moved, so a run of its figure
checks with ``--record`` wrote them to ``runs/signoff.csv`` first (the
tool refuses ``--record`` in a release run)::

   SIGNOFF PASS mrc_channel: 32 passed; not applicable: frozen, levels
   figures: synth_cells=22141 cell_area_um2=4.8275e+05 wire_length_um=1.2101e+06
     power_mw=36.462 setup_slack_ns=0.64717 hold_slack_ns=0.084779 timed_endpoints=25452

   SIGNOFF PASS mrc_top: 33 passed; not applicable: frozen
   figures: synth_cells=46029 cell_area_um2=1.0176e+06 wire_length_um=4.0283e+06
     power_mw=205.3 setup_slack_ns=0.20616 hold_slack_ns=0.043733 timed_endpoints=34033

The main figures against release 1.0 are listed in the following table.

=================================  ==================  ==================
Figure                             Release 1.0         ``hand01_rebuild``
=================================  ==================  ==================
setup slack, partition / top       +0.647 / +0.161 ns  +0.647 / +0.206 ns
hold slack, partition / top        +0.085 / +0.059 ns  +0.085 / +0.044 ns
flat setup / hold                  +0.161 / +0.042 ns  +0.206 / +0.027 ns
clock insertion, latest register   2.729 ns            2.705 ns
clock skew (shift, slow)           0.326 ns            0.375 ns
power, top                         205.45 mW           205.30 mW
wire length, top                   4.0382 m            4.0283 m
=================================  ==================  ==================

The top's hold fell by 15 ps and flat hold by 15 ps, both in shift mode at
the fast corner, and setup rose by 45 ps. The top was placed and routed
again with partition views whose checks now carry the partition's internal
derates and whose arcs no longer count a port driver or a 20 fF load, so
its repairs saw other paths; no path was traced to a single cause.

The project's own checks on the rebuild, each the last line of its log::

   check_placed.tcl, check_floorplan.tcl: mrc_top, 0 failures   (make check-top)
   check_scan_shift.tcl: mrc_top, 0 failures    (6 chains, 24,153 flops, 75.5 min)
   check_flat_timing.tcl: mrc_top, 0 failures   (78 items passed)
   check_trunk.tcl: 0 failures                  (make check-trunk-top)
   check_views: 51 passed, 0 failed             (scripts/check_views.py)
   handoff_views.py: 5 passed, 7 failed         (make check-view-timing, a miss)
   handoff_timing.py: 12 passed, 0 failed       (make check-handoff)
   strict antenna check: 0 markers at both levels (make check-antenna)

The partition's own scan, trunk and placement checks were not run on the
rebuild; the partition's layout
differs from release 1.0 by the four diodes and the wiring around them.

5. Rebuild
----------

The rebuild started from the release 1.0 build (``build/`` a link to a copy
of it), with 6 threads in the partition's back end and 8 in the top's. Three
starts of the top stopped or were stopped before the one that counts:

- With the partition views of commit 13d4fbe, the top's legalization set
  ``clktrunk_up_2_0`` 5.76 um west of its release 1.0 place, and
  ``route_pre.tcl`` stopped the global route: "no free spine within 170 um
  of a terminal of clktrunk_up_2_0_net, last blocked by Metal4 VSS". Commit
  5df9f5e lets such a driver move along its row and draws the trunk again.
  The later starts placed the cell elsewhere, and the retry has not run.
- The partition's router repair at 95% of the kit's ratios put a diode on
  ``net8313``, whose driver then read a fanout of 9 in OpenSTA, which counts
  the diode. The closing stage took that for a violation, ran
  ``repair_design`` (one buffer, one resize), rerouted 4 nets and left 42
  clock nets open: the parasitics-only extraction failed with "42 of 27468
  loaded nets have no or partial parasitics". The partition's closing stage
  had never changed the layout before. Commit 193c849 counts fanout without
  antenna cells, as sign-off does, and the stage then changed nothing. Why
  the reroute opened clock nets that carry the trunk rule but are not drawn
  was not found.
- One top start was stopped at placement when the partition's views
  changed again (no driver and no load inside the models).

The wall times of the starts that count were 25.8 min for the partition
from synthesis to its closing stage, 79.7 min for the top from its
floorplan to its closing stage, about 10 min for the views of each level
with their hand-off SDC (run serially, one session at a time), 26 min for
the top's strict antenna check and 75.5 min for the top's scan shift
simulation (29,834 shifts of 40 ns in 4,529 s).

The partition's closing stage made no change. The top's made one (1
resized, 2 nets routed again); its figures before the repair, on the
sign-off parasitics, read setup -0.057 ns at the slow corner, and its
release run below reads +0.206 ns.

6. Misses and What Was Not Checked
----------------------------------

- ``make check-views`` fails on ``check-view-timing`` (Siracusa-MRC
  Integration Notes, section 7.4): up to 28 ps at the slow corner (the view
  pessimistic in setup), up to 44 ps at the fast corner at the top (the view
  optimistic in setup), and no arcs for the AXI4-Lite ports on ``aclk`` in
  the top's functional view. The check stays in and fails.
- The partition's closing-stage reroute opened 42 clock nets (section 5);
  the cause in the router was not found.
- The trunk retry of ``route_pre.tcl`` has not run on a failing layout.
- The rebuild is not a release build. Its runs of ``signoff`` used
  ``--release``, whose ``drc`` leaves out the kit's extra rules for a design
  of over 10,000 cells; no run checked the extra rules or density on the
  rebuilt layouts. A first whole run of the top without ``--release`` was
  stopped in its ``drc``, to save its 80 minutes.
- While the top's first whole run was going, a second run of the partition
  was started by mistake and emptied ``build/signoff/mrc_channel``. That
  top run was stopped, the partition's release run below was made in full,
  and only then the top's release run, whose ``levels`` check read it.
- The strict antenna deck marks only ratios over the limit; ratios below it
  were not measured.
- The review pictures were not redrawn and show the release 1.0 layout.
