Flow 07: Repeatable Placement
=============================

Release 1.0.2's top failed ``rebuilt``: its placement was not the one of
the run whose views had been committed (run record Release 1.0.2,
section 6). This record gives the cause, the change, and two builds of the
changed flow that came out the same.

1. Cause
--------

The last placement step of both levels (``3_6_place_repair``,
``flow/common/place_repair.tcl``) repairs setup, legalizes the moved cells
and then ran the placer's mirroring pass (``optimize_mirroring``) a second
time. Run again on one ``3_5_place_dp.odb`` of the top, that pass gave
three results:

======================================================  ========  ============  ===================
Runs                                                    Mirrored  Wire length   Orientations
                                                                  after (um)
======================================================  ========  ============  ===================
2 runs in a shell's full environment                    24,751    3,574,854.3   first
5 runs that also wrote a DEF before and after the       24,752    3,574,854.3   second
pass, with the environment cleared, cleared with one
short variable more, or full
1 run like those, with a 24-character variable more     24,752    3,574,858.3   the second with two
                                                                                 cells flipped
======================================================  ========  ============  ===================

The third differs from the second in ``_49699_`` and
``u_fft.bank_one[3][27]$_DFFE_PP_``, which it mirrors back; release 1.0.2
and run ``hand03`` differed in ``_73808_``. So the pass's answer follows
the process's environment and what else the session did, which points to
an order that follows the memory layout; the cause inside the placer was
not traced. Every stage before it, the detailed placement step with its own
mirroring pass included, gave the same database in every run.

2. Change
---------

``flow/common/place_repair.tcl`` no longer runs the second mirroring pass.
The placement that it legalizes keeps the orientations of the detailed
placement step. On the same input as above, the changed step gave one
``3_place.odb``, byte for byte, with the environment cleared, cleared with
the 24-character variable, and cleared with five of the shell's variables
(``HOME``, ``LANG``, ``PDK``, ``SSL_CERT_DIR``, ``PYENV_ROOT``) set again.
The detailed placement step (``3_5_place_dp``), run four times on the same
``3_4_place_resized.odb`` with the environment cleared and with three other
sets of variables, mirrored 4,034 instances each time and wrote the same
database as the earlier build.

The second pass had taken 1.3% off the top's wire length at placement and
1.8% off the partition's. Without it the top's placed setup slack at the
slow corner, with ideal clocks, is 0.074 ns against 0.128 ns.

The change alters both levels' layouts, so the committed views were
written again from builds of the changed flow (sections 4 and 5).

``make signoff`` (``flow/signoff.sh``) now also starts the top's scan
shift simulation and strict antenna check beside the top's views, since
they read neither the views nor their extraction (commit 22a5b49). Run
``repeat01`` was built before that change.

3. Two Builds of the Changed Flow
---------------------------------

Two builds ran side by side on commit 976355d:

- Run ``repeat01``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean
  clone with an empty ``build/`` and the environment cleared but for
  ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty
  ``HOME``, as a release is built.
- Run ``repeat02``: ``make backend``, ``make place-top``, then ``make
  top-backend eco-top views-extraction-top views``, in another clone at
  another path, with a shell's full environment and on the build folder of
  run ``hand03``, so that each stage ran again only where its inputs'
  content had changed (every stage from the placement step on).

Both at eight threads a stage, run ``repeat02`` at a lower priority. They
wrote the same files:

=========================================  ====================================
Files compared, byte for byte              Result
=========================================  ====================================
partition's routed DEF, netlist and SDC    same
after its closing stage
partition's hand-off LEF, six Liberty      same
views, timing and power netlists,
standalone SDC
partition's hand-off SPEF, three corners   same but the ``*DATE`` line
partition's hand-off GDS                   same but the date fields of the
                                           library and its 210 cells
top's databases from floorplan to          same
detailed placement, and its placed
database (``3_place.odb``)
top's clock tree database                  same
top's global route database                80 bytes longer in run
                                           ``repeat01``, not looked into
top's detailed route database              same
top's routed DEF, netlist and SDC after    same
its closing stage
top's hand-off LEF, six Liberty views,     same
timing and power netlists, standalone
SDC
top's hand-off SPEF, three corners         same but the ``*DATE`` line
top's hand-off GDS                         same but the date fields of the
                                           library and its 225 cells
=========================================  ====================================

So the changed flow gave one layout and one set of hand-off views at both
levels in two environments, from two paths.

4. The Layouts of the Changed Flow
----------------------------------

The views in ``views/``, the figures in ``runs/signoff.csv`` and the four
pictures of ``runs/`` are now run ``repeat01``'s. The figures come from
``signoff run ... --record --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions,levels``
on that build's databases, at each level. Against release 1.0.2:

=====================================  ===============  ===============
Figure                                 Release 1.0.2    ``repeat01``
=====================================  ===============  ===============
partition setup slack, slow            0.647 ns         0.680 ns
partition hold slack                   0.085 ns         0.067 ns
partition power, typical               36.46 mW         36.43 mW
partition wire length                  1.2103 m         1.2092 m
top setup slack, slow                  0.415 ns         0.256 ns
top hold slack (shift, fast)           0.006 ns         0.002 ns
top power, typical                     205.42 mW        205.21 mW
top wire length                        4.0306 m         4.0395 m
clock trunk nets at the top            28               27
=====================================  ===============  ===============

The top's worst setup path at the slow corner runs from
``rc_shift[2]`` to ``rc_steps[2]`` of the ray tracker, across the logic
band (``runs/mrc_top_path.png``). The top's hold slack in scan shift mode
at the fast corner is 1.7 ps, since the closing stage repairs hold to a
margin of 0 ns.

The partition's release run passed every check but ``rebuilt`` (31 of 32),
which compared the views of release 1.0.2 with this build's; the
``record`` check found each figure within 2% of release 1.0.2's. The
top's record run failed ``levels`` alone, since the partition's run had
failed. ``make check-views`` held the 70 items of the views set, and the
check of each timing view against its netlist failed as before
(``signoff/pending``, row ``check-view-timing``):

============  =====  ===============  =============  ==========================
Level         Mode   Corners failed   Checks beyond  Largest
                                      20 ps
============  =====  ===============  =============  ==========================
mrc_channel   func   slow             26             -23.9 ps, buf_rdata[29]
mrc_channel   shift  slow             25             -23.9 ps, buf_rdata[29]
mrc_top       func   slow, typ, fast  212 at each    +7172.2 ps, s_axi_bvalid
                                                     (fast)
mrc_top       shift  fast             1              -20.7 ps, scan_out[5]
============  =====  ===============  =============  ==========================

The top's own checks (``check-top``, trunk, 27 nets on Metal4 and Metal5
at double width), its strict antenna check (no net over the rule), the
partition's checks, scan shift and strict antenna check, and the plain
sessions of ``make check-handoff`` (12 of 12) passed; these are the steps
that a race stopped in release 1.0.2. The top's release run passed 30
checks and failed ``rebuilt`` and ``levels`` as above, and ``record`` on
``excepted_endpoints`` (100 against release 1.0.2's 98, just over 2%).

Run ``repeat01`` took 11,915 s (3 h 19 min), as release 1.0.2 did, and
ended with ``signoff.sh: FAIL in channel check-views top-signoff top``: the
partition's and the top's release runs as above, the view check, and the
top's side, whose flat check failed (section 5) while its checks and
its scan shift simulation (6 chains, 24,153 flops, 0 mismatches, 55 min)
passed.

At the top in functional mode, 20 of the 212 are the AXI4-Lite handshake
outputs, 188 the other AXI4-Lite ports and 4 ``scan_in[4]`` and
``scan_out[4]``, whose budgets are on ``aclk``. Release 1.0.2 had 10 and
10 checks beyond 20 ps at the partition, and 10 at the top's slow corner
in scan shift mode, which now passes.

5. The Top's Hold Margin
------------------------

Run ``repeat01``'s own checks found one miss outside the views: the flat
check (``make check-flat``), which times the top with the four partitions'
netlists and parasitics, failed hold in scan shift mode at the fast
corner by 4 ps at two endpoints, ``u_axil.write_addr[2]`` from
``s_axi_awaddr[2]`` and ``u_axil.write_data[20]`` from ``s_axi_wdata[20]``
(WNS -0.004 ns, TNS -0.006 ns). The top's sign-off run, which times the
partitions by their Liberty views, found 1.7 ps of hold slack there. The
closing stage had repaired hold to a margin of 0 ns against the
partitions' views, and the two analyses put these inputs' budgets, which
count from the mean clock arrival, a few picoseconds apart (6 ps here, 8 ps
the other way in release 1.0.2).

The top's closing stage now repairs hold to 20 ps (``flow/eco.mk``), the
partition's still to 0 ns, and the list of other modes' hold misses that
the stage mends is now rebuilt when the margin changes (it followed file
dates before).

Run ``repeat03`` ran the top's closing stage again on run ``repeat02``'s
build with the new margin (commit bb45d46), then the top's extraction and views. The
closing stage found 50 endpoints of scan shift mode under 20 ps at the
fast corner, added 50 delay cells and resized 4 cells. Then:

=====================================  ===============  ===============
Figure                                 ``repeat01``     ``repeat03``
=====================================  ===============  ===============
top setup slack, slow (sign-off)       0.256 ns         0.256 ns
top hold slack (shift, fast;           0.002 ns         0.020 ns
sign-off)
top power, typical                     205.21 mW        205.21 mW
top wire length                        4.0395 m         4.0396 m
flat setup, slow                       0.256 ns         0.256 ns
flat hold (shift, fast)                -0.004 ns        0.014 ns
clock insertion, latest register       3.087 ns         3.087 ns
clock skew, whole hierarchy            0.619 ns         0.619 ns
=====================================  ===============  ===============

The sign-off figures come from ``signoff run ... --record`` on each
build (the same groups as in section 4), the flat ones from ``make
check-flat`` on the top's extraction for its views, as ``make signoff``
runs it; both of run ``repeat03`` read a release run of ``signoff`` on its
partition, which passed all 32 checks, ``rebuilt`` against the committed
views included. The flat check passed at every mode and corner. Run
``repeat03``'s top has not had a sign-off run of its own, nor its scan
shift simulation or strict antenna check; the next release build runs
them. ``make check-views`` on run ``repeat03`` held the 70 items of the
views set and gave the view check's table of section 4 again, each figure
within 0.1 ps.

6. The Kit's Extra Rules
------------------------

A release run leaves out the kit's extra DRC rules for a design of over
10,000 cells. ``signoff run signoff/mrc_channel.toml --only drc`` without
``--release``, on run ``repeat02``'s partition (the same layout as run
``repeat01``'s), ran them and passed its 3 items in 1,354 s at two jobs
(the memory a black box, density not checked).

7. Trial: a Clock Buffer at the Partition's Pin
-----------------------------------------------

The partition's view reads every port's clock about 11 ps late (section 4,
and Siracusa-MRC Integration Notes, section 7.4), since its ``clk`` pin
drives 529 um of trunk to the tree's first buffer and the view gives the pin
one capacitance. Run ``entry01`` tried the remedy on branch
``entry-buffer`` (commit b8351f2, not on main): the clock tree stage puts
a ``sg13g2_buf_16`` just inside the core at the pin, ahead of the tree's
first buffer, and both nets are drawn as trunk. It continued run
``repeat02``'s build from the partition's clock tree stage, at a lower
priority beside other runs, through the closing stage (which found nothing
to mend) and the partition's views. The figures:

=====================================  ===============  ===============
Figure                                 ``repeat02``     ``entry01``
=====================================  ===============  ===============
view's ``clk`` pin capacitance, slow   80.1 fF          17.7 fF
inputs' setup, view minus netlist,     +10.8 to +11.6   +0.8 to +1.4
slow (ps)
outputs' setup, view minus netlist,    -23.9 to -13.4   -11.7 to -2.3
slow (ps)
largest difference at any port, mode   23.9 ps          11.7 ps
and corner
port checks beyond 20 ps               26 and 25        0
setup slack, slow (closing stage)      0.680 ns         0.607 ns
hold slack, fast (closing stage)       0.067 ns         0.089 ns
=====================================  ===============  ===============

The view figures come from the view check's twelve sessions of the
partition (``make check-view-timing``'s targets for ``mrc_channel``); the
slacks of ``repeat02`` from its sign-off run and those of ``entry01`` from
the closing stage's report on the sign-off parasitics, which the sign-off
run had matched to the picosecond on ``repeat02``. Not run on ``entry01``:
the partition's sign-off run, its checks, and the top, which would have to
be built again on the changed views. The change is not on main for that
reason; it goes in with the next rebuild of both levels.
