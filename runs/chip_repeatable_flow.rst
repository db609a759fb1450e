.. ============================================================================
.. chip_repeatable_flow.rst
.. Rebuilds of one commit, their divergence, and repair margins
.. ============================================================================

=====================================================
Rebuilds of one commit, their divergence, and margins
=====================================================

1. Starting point
=================

Release 2.0 rests on the clean ``make signoff`` of commit ``d3c2092`` (``runs/chip_partition_clocks.rst`` section 6). A later clean ``make signoff`` of commit ``58a020a`` (a fresh clone, an empty build folder, ``THREADS=8``, 3 h 35 min) did not give the same chip, and ended ``8 passed, 2 failed``:

=========================================  ================================  ==========================================
Item                                       Clean run of ``d3c2092``          Clean run of ``58a020a``
=========================================  ================================  ==========================================
correlator sign-off                        PASS, setup +2.154, hold +0.039   PASS, the same figures
chip place / tree / global route / route   route -0.353                      +0.101 / -0.381 / -0.323 / -0.328
chip sign-off                              SIGNOFF PASS, 31 checks           SIGNOFF FAIL: ``electrical``
capacitance, slow                          no pin over                       ``_28807_/Y`` (``sg13g2_inv_1``) 301.8 fF, limit 300
setup, func and mbist, slow                +0.107                            +0.066
hold                                       +0.031 (shift)                    +0.039; port skew 0.448 ns
strict antenna deck                        2 gates at 211.5                  4 gates: 211.5 (two) and 213.7 (two)
=========================================  ================================  ==========================================

So one commit gave at least two layouts, and the sign-off verdict depended on which one a run got: the 2.0 claim was not reproduced by a clean rebuild.

2. Two clean runs of commit ``58a020a``
=======================================

Runs A and B were two checkouts of ``58a020a`` with empty build folders, ``THREADS=8 make signoff`` started side by side at 14:34 UTC. Every stage's database was compared as DEF written by ``write_def`` (the ``.odb`` files differ byte for byte even where the DEF is the same), and the global routing guides as a sorted list per net.

=====================  ==========================================  ==========================================
Stage                  Correlator                                  Chip
=====================  ==========================================  ==========================================
synth                  same                                        same
floorplan, pdn         same                                        same
place                  **differs**: one cell ``S`` against ``FS``  same (setup +0.101, hold +0.026)
cts                    same                                        same (setup -0.399, hold -0.028 fast)
route                  same                                        **differs**: setup -0.538 (A), -0.586 (B)
final, views           same (GDS only in its time stamps)          not compared (B was stopped in its ECO)
=====================  ==========================================  ==========================================

The correlator's place logs part at the mirroring step::

   A   [INFO DPL-0020] Mirrored 4238 instances    HPWL after 294876.9 u
   B   [INFO DPL-0020] Mirrored 4237 instances    HPWL after 294877.1 u

The chip's route logs are the same, apart from run times, up to the second pass of the detailed router's track assignment::

   A   [INFO DRT-0186] Done with 15486 vertical wires in 8 frboxes and 14563 horizontal wires in 8 frboxes.
   B   [INFO DRT-0186] Done with 15468 vertical wires in 8 frboxes and 14560 horizontal wires in 8 frboxes.

The clean run of ``58a020a`` described in section 1 had the same place figures but -0.381 ns after the tree, where A and B had -0.399: that run had parted from these two at or before the tree stage.

3. Causes
=========

3.1 Mirroring
-------------

``optimize_mirroring`` (OpenROAD's detailed placer) builds its list of nets from a map keyed by the nets' addresses and sorts it by wire length. Nets of equal length keep the map's order, which follows the addresses and so changes from run to run, and the greedy pass that follows mirrors one cell or another depending on that order. The place and tree stages of both levels called it. On the correlator's place stage it parted A from B by one cell; on the chip it gave the same result in A and B, but nothing holds it there.

3.2 Track assignment
--------------------

The route stage of the chip was run again twice side by side from A's tree database (runs X and Y, a copy of ``flow/common/route.tcl`` that writes a database after global route, after repair, after the incremental global route, after antenna repair and after fill). Every one of these was the same in X and Y as DEF and as guides, and so was the detailed route that followed (its DEF byte for byte, violations 8,222, 1,032, 836, 8 and 0 in its iterations, as in A). Track assignment gave 15,486 and 14,563 wires in its second pass in A, X and Y, and 15,468 and 14,560 in B. Two further runs of the detailed router alone on A's routed database with its wires removed gave the same track assignment as each other at eight threads.

The track assignment's workers run eight panels at once, and each reads the wires of its neighbours' panels within half a routing cell of its edge while they are being moved. The result of such a race depends on the threads' timing, so it is rare and cannot be pinned by the thread count. With one thread it cannot arise, but the detailed router then takes its CPU time as wall time: about 45 min in the route stage and 45 to 60 min in each of the ECO's five passes (``DRT-0267`` lines of run B), against 6 to 19 min of wall time each at eight threads. A chip build would take about four hours longer. The flow keeps eight threads, and this stays open as a fault of the router (``signoff/pending``).

3.3 Looked for and not found
----------------------------

The Python hooks (``macros.py``, ``pins.py``, both ``scan_stitch.py``) use sets only for membership and walk OpenDB's lists or sorted ones; the Tcl stages walk OpenDB's lists too, whose order follows the database. No step reads a clock or a random seed. The correlator's sign-off runs beside the chip's build but writes only under ``build/signoff/``, and the chip reads the partition's views, which are written before it starts. Global placement, repair, the tree and global routing gave the same result in every pair of runs above.

4. Run B to the end
===================

Run A was stopped in the ECO stage's last mbist pass; run B ran to the end (14:34 to 17:08 UTC, 2 h 34 min, beside run A and the runs below) and gave ``8 passed, 2 failed``:

===========================================  ==================================================================
Item                                         Run B of ``58a020a``
===========================================  ==================================================================
correlator sign-off                          SIGNOFF PASS, 28 checks (setup +2.154, hold +0.039)
chip sign-off                                SIGNOFF FAIL: only ``record``, ``excepted_endpoints`` 1,272
                                             against 1,268 recorded; every other check passes
setup, func and mbist, slow                  +0.148 ns (``u_slave_loop.error_phase[6]`` to ``offsets[47]``)
hold                                         +0.053 ns (shift, fast), +0.064 ns (func and mbist, fast)
port register skew                           0.432 ns (limit 0.5)
slew and load                                no pin over
strict antenna deck                          pass, no marker
``make checks``                              **fail**: flat timing, the partition skew bounds
four-state, scan shift, hand-off             pass
===========================================  ==================================================================

Flat timing, func and mbist::

   func   slow  setup  0.148  FAIL g_corr[1].u_corr: a top register captures 0.536 ns before the partition's mean, 0.5 allowed
   func   fast  hold   0.064  FAIL g_corr[0].u_corr: a top register launches 0.056 ns before the partition's mean, 0.05 allowed

So three clean runs of two commits that differ only in documents gave three verdicts: the clean run of ``d3c2092`` passed everything, the run of section 1 failed one load limit, and run B failed the flat skew bounds. The ECO's own estimate of the partition clock margin was +0.004 ns on run B (functional round) and -0.013 ns on run A, against +0.006 ns on trial G, which passed. The bounds leave a window narrower than the spread that the later passes add (``doc/floorplan.rst`` section 8).

5. Changes (commit ``7c11e81``)
===============================

- ``flow/common/mirror.tcl``: mirroring for wire length in a fixed order, nets longest first and by name within one length, with the same moves as ``optimize_mirroring``; the place and tree stages call it in its place. On the correlator's place stage it mirrors 4,238 cells, as run A did, in every run.
- ``flow/flow.mk``: ``THREADS := 8``. ``make signoff`` builds at eight threads whatever the environment holds, and another count must be given on make's command line; the checks run at eight threads too.
- ``flow/common/place.tcl``: slew and load repaired with a margin of 10% at placement, as at global route.
- ``flow/common/drivers.tcl``: the ECO's weak-driver pass buffers every driver whose load is above 90% of its limit, besides every pin over the 2.25 ns slew limit.
- ``flow/chip/cts_tree.tcl``: every SRAM whose clock net reaches more than 150 um from its clock pins gets a buffer of its own beside them (section 7). On the tree of run A that is eight buffers: every SRAM hangs on a leaf net of the core clock whose sinks reach 196 to 883 um.

The margins that these changes set, and those the flow had already, are derived in ``doc/floorplan.rst`` section 8.

6. Stricter antenna deck
========================

The kit's antenna deck as the project runs it without the blanket diode credit (``make chip-antenna-strict``) was run on each bare SRAM macro that the design uses, at the macro's own top cell. None gives a marker, with the stock deck or the stricter one:

======================================  ======  =====  ==========================  =========
Macro                                   Strict  Stock  Highest gate ratio inside  Wall time
======================================  ======  =====  ==========================  =========
``RM_IHPSG13_1P_1024x32_c2_bm_bist``    0       0      118.2                       18 s
``RM_IHPSG13_2P_1024x32_c2_bm_bist``    0       0      132.5                       33 s
``RM_IHPSG13_1P_512x64_c2_bm_bist``     0       0      122.0                       18 s
``RM_IHPSG13_1P_256x64_c2_bm_bist``     0       0      70.6                        11 s
======================================  ======  =====  ==========================  =========

The highest ratio inside a macro was read from a copy of the deck with its limit lowered to 5, so that it lists every gate. So the markers on the chip come from its own wiring. Mapped into the macros' coordinates by their placement (origin and orientation from the floorplan, which is the same in every run), the two markers of 211.5 in the loop state SRAM lie on the gates behind ``A_ADDR[0]``, 2 um east of the ``A_BIST_MEN``, ``A_CLK`` and ``A_MEN`` pins that earlier records named, and those of 213.7 in the second score SRAM on the gates behind ``A_CLK``. Each of these gates is 0.201 um2, so the wire that may reach one below the layer where its first driver or diode joins is 40.2 um2, less the macro's own 9.2 um2 (``A_ADDR[0]``) or 4.3 um2 (``A_CLK``).

On run A's routed chip:

- ``A_ADDR[0]`` of the loop state SRAM is driven by ``hold10533``, an ``sg13g2_dlygate4sd3_1`` 247 um away, over 58.7 um of Metal2 and 188.6 um of Metal3. The route stage's diode beside the pin had been placed before hold repair put that delay cell in front of the pin, so it now sits on the net upstream of it. After the ECO's routing the pin's net joined its driver only on Metal4, and the flow's own antenna check rated it 196.2 against 200, not counting the macro's 9.2 um2.
- Both SRAMs' ``A_CLK`` pins hang on one leaf net of 1,622 um of wire (617.9 um of Metal2, 986.6 um of Metal3), whose sinks lie 540 um apart. The route stage gives clock nets no diode.

The deck without the blanket credit still credits a diode or a driver on every layer from the one where it joins the gate's wire upward, as a synthetic case on the bare 256x64 macro showed (about 160 um of wire at ``A_ADDR[0]`` with a diode joined only on Metal4 gave 208.5; joined on Metal2 or Metal3 it passed). Earlier records and the pending row said that it gives a diode no credit at all, which was wrong. The clock pins are covered by the change to the tree stage in section 5. A signal pin whose diode ends up behind a repair cell is not covered yet: a buffer beside such a pin, on a net that later repair leaves alone, is the fix at hand, and it stays open in ``signoff/pending``. Run B's chip gave no marker.

7. Two clean runs of commit ``7c11e81``
=======================================

Runs C and D were two checkouts of ``7c11e81`` with empty build folders, ``make signoff`` without ``THREADS`` (the Makefile's eight), started side by side at 15:48 UTC. C took 2 h 38 min and D 2 h 38 min, beside run B's last hour and the experiments of section 3.

=====================  ===============================================  ==================================================
Stage                  Correlator                                       Chip
=====================  ===============================================  ==================================================
synth to place         same (place mirrors 4,238 cells in both)         same, as ``.odb`` files too (place +0.101, +0.026)
cts                    same                                             same (-0.399, hold -0.028 fast; 8 SRAM clock buffers)
global route           same                                             same (-0.415, hold +0.018 fast)
route                  same, as ``.odb`` files                          **differs** from the second track assignment pass:
                                                                        15,428 and 14,442 wires (C), 15,417 and 14,421 (D);
                                                                        setup -0.705 (C), -0.686 (D)
views, final           same                                             differ
=====================  ===============================================  ==================================================

The correlator's databases and views are those of runs A and B from routing on, so the partition did not change. Everything up to the chip's detailed router is now the same from run to run; the router's track assignment parted the two runs as it parted A and B.

Results of ``make signoff``:

==========================================  ===========================================  ===========================================
Item                                        Run C                                        Run D
==========================================  ===========================================  ===========================================
correlator sign-off                         SIGNOFF PASS, 28 checks                      SIGNOFF PASS, 28 checks
chip sign-off                               SIGNOFF FAIL: only ``record``                SIGNOFF FAIL: ``electrical`` and ``record``
setup, func and mbist, slow                 +0.087 ns                                    +0.144 ns
hold, shift and func, fast                  +0.042 and +0.060 ns                         +0.038 and +0.058 ns
port register skew                          0.441 ns                                     0.440 ns
slew and load                               no pin over                                  ``u_slave_dump`` ``A_BIST_ADDR[2]`` 0.604 ns
                                                                                         (SRAM input limit 0.5952), three modes
``record``                                  ``excepted_endpoints`` 1,272 against 1,268   the same
strict antenna deck                         pass, no marker                              pass, no marker
``make checks``                             fail: flat skew bounds only                  fail: flat skew bounds only
four-state, scan shift, hand-off            pass                                         pass
==========================================  ===========================================  ===========================================

Flat timing, func and mbist, fast corner::

   C  FAIL g_corr[0].u_corr: a top register captures 0.065 ns after the partition's mean, 0.05 allowed
      FAIL g_corr[1].u_corr: a top register captures 0.067 ns after the partition's mean, 0.05 allowed
   D  FAIL g_corr[0].u_corr: a top register captures 0.066 ns after the partition's mean, 0.05 allowed
      FAIL g_corr[1].u_corr: a top register captures 0.069 ns after the partition's mean, 0.05 allowed

The two runs failed the same bound by nearly the same amount, so this miss is the commit's and not the router's. On run C the top registers on the first partition's paths spread from 0.035 ns before to 0.065 ns after its mean at the fast corner (launch from -0.032, capture up to +0.065), 0.100 ns against the 0.1 ns that the bounds leave, so no delay of that partition's clock meets both sides; the mbist round's chain (one ``sg13g2_buf_8`` at each copy) was chosen with a flow margin of +0.002 ns. The load fraction held every load under its limit on both runs; the slew that failed on run D is an SRAM input whose own limit (0.5952 ns) is below the 2.25 ns design limit of the weak-driver pass, which buffers such a pin only once it is over, and its driver was already one of that pass's ``sg13g2_buf_4`` cells.

``record`` failed on both runs, and on run B, on ``excepted_endpoints``: 1,272 against 1,268 recorded from the clean run of ``d3c2092``. All three runs gave 1,272, and ``signoff run signoff/chip.toml --only exceptions --record`` on run C's database renewed it in ``runs/signoff.csv``.

8. After the runs
=================

Reading the flow's extractions against sign-off's (``doc/floorplan.rst`` section 8) showed that ``extract_corners`` scaled capacitance wrongly. ``adjust_rc`` takes an absolute factor and keeps it across a new extraction, and the procedure passed relative steps: on a scratch session of the correlator's final database the first extraction came out at 1.12 (slow), 0.786 (fast) and 1.136 (typical) times the nominal, and a second one in the same session at 0.986, 0.692 and 1.0. The route stage and each ECO pass's repair read the first extraction, so their setup at the slow corner was right, but hold repair and the partition clock chains read a fast corner 11% light, and each pass's closing report read the slow corner 12% light. The procedure now passes the absolute factors with the typical corner last, and the same session gives 1.12, 0.88 and 1.0 twice (``flow/common/detail.tcl``). This change came after runs C and D and has not been through a clean run.

9. Release
==========

No release 2.1 was made. Neither clean run of ``7c11e81`` passes: both miss the flat skew bounds, and run D also misses an SRAM input's slew. Release 2.0's claim stands only for the databases of the clean run of ``d3c2092``, which a rebuild does not reproduce.

10. Open and not checked
========================

- The detailed router's track assignment (section 3.2) keeps two runs of one commit from giving the same chip from the route stage on. A one-thread router would cost about four hours a build; it was not tried.
- The partition skew bounds (``signoff/pending``, row ``check-flat-timing``). The window needs the top registers on each partition's paths to spread by less than 0.1 ns at the fast corner, which the tree does not hold; a chain per partition, and taps for the early and late registers themselves, were not tried.
- Each ECO pass routes every signal net again after its repair, which is where the load and slew spread comes from (``doc/floorplan.rst`` section 8). A pass that keeps the wires it does not touch was not tried.
- An SRAM signal pin whose route-stage diode ends up behind a later repair cell is left with a bare long net (loop state ``A_ADDR[0]`` on run A, estimated at 241 by the flow's own figures). The strict deck passed on runs B, C and D, so nothing fails there now, but nothing holds it either.
- The extraction fix of section 8 and the figures that it changes were not run through the flow.

11. Trial E: the ECO with the corrected extraction
==================================================

Trial E ran the ECO stage of commit ``87dabd9`` (the corrected ``extract_corners``) on a copy of run C's routed database, the earlier stages kept, by the stage's own commands outside make (make would have rebuilt from the tree stage, whose hook's comments changed). The partition clock margins that the mbist and functional rounds read, now on a fast corner at 0.88 of the nominal::

   mbist  as built  -0.075 (g_corr[1] capture late at fast)
          buf_2     -0.005 (g_corr[1] capture early at slow)   kept
          buf_4     -0.008 (g_corr[1] capture late at fast)
          buf_8     -0.029 (g_corr[1] capture late at fast)
   func   as built  -0.014 (g_corr[1] capture early at slow)   kept (no chain better; +0.001 as read after the trials)

Runs C and D had read +0.002 ns for their chain (``sg13g2_buf_8``) on the light fast corner, where flat timing then found -0.015 to -0.019 ns. With the fast corner right, the flow itself finds no chain with a positive margin: the window cannot be met by one chain at both partitions. The rounds' closing setup figures now read +0.117 ns (func) and +0.147 ns (mbist) at the slow corner, against +0.49 to +0.53 ns on runs C and D, whose second extraction was 12% light.

The final database of trial E (``make check-flat-timing`` on it) met flat setup at +0.236 ns and hold at +0.050 ns (shift, fast) and +0.060 ns (func and mbist, fast), and missed the skew bounds on both sides, now that the mbist round kept an ``sg13g2_buf_2`` at each copy::

   func   slow  FAIL g_corr[1].u_corr: a top register captures 0.602 ns before the partition's mean, 0.5 allowed
   func   fast  FAIL g_corr[0].u_corr: a top register launches 0.074 ns before the partition's mean, 0.05 allowed

Sign-off was not run on trial E. The trial confirms the reading of section 7: the flat skew bounds need a structural change to the partition clocks or to the top registers on the partitions' paths, not a better choice among the chains.

12. Skew terms in the partition budgets
=======================================

The partition skew bounds of flat timing came from the correlator's port budgets, which count from the mean clock arrival at the partition's registers. The maximum budgets carried 0.5 ns for the top's placement and the minimum budgets nothing, so a top register on a copy's paths could stand only 0.05 ns either side of the partition's mean at the fast corner, the partition's hold margin. The top's tree spreads those registers over about 0.1 ns at the fast corner (section 7), so no clock delay at the copies met both fast bounds. Commit ``8f2e320`` gives the budgets a term for the top's clock skew, 0.3 ns on every maximum budget and 0.05 ns off every minimum one (``constraints/correlator_func.sdc``, and the port entries of ``signoff/correlator.toml``). The partition must then meet tighter budgets, and the bounds become 0.8 ns at the slow corner and 0.1 ns at the fast one, in the flat timing check and in the ECO hook alike.

The same commit changes how the ECO hook moves the clocks (``flow/chip/eco_clocks.tcl``, ``doc/floorplan.rst`` section 7). It takes the registers at the other end of each copy's pins as the flat check does, the reset synchronizer's and the other copy's scan link registers included, which the hook had left out. Each copy gets its own chain, chosen on the bounds that only the partition's clock moves, and a top register that launches early at fast or captures early at slow can get buffers at its own clock pin. Commit ``44594e3`` chooses among the chains that meet those bounds the one with the largest least margin over all four. The flow's margins are 0.015 ns at the fast corner and 0.10 ns at the slow one. The weak-driver pass now buffers a macro's signal input beside the pin once its slew passes 90% of the pin's own limit (``flow/common/drivers.tcl``).

Run P was a clean ``make signoff`` of commit ``6983e19`` started at 20:41 UTC, into whose checkout the hook, the weak-driver pass and the flat check of commit ``8f2e320`` were copied before its chip ECO stage began; the ECO's functional round read the hook of ``44594e3``. Its correlator kept the budgets without skew terms, so its flat figures below are judged against the earlier bounds, and sign-off was stopped once the chip's GDS was written. Its mbist round read::

   eco_mbist partition_clock margin -0.028 (g_corr[1].u_corr capture late at fast -0.028, ...) as built
   eco_mbist partition_chain g_corr[1].u_corr {sg13g2_buf_2} fixed +0.032 ... movable +0.069 ...
   eco_mbist partition_chain g_corr[1].u_corr {sg13g2_buf_8} fixed +0.003 ... movable +0.098 ...
   eco_mbist partition_chain g_corr[1].u_corr kept {sg13g2_buf_8}
   eco_mbist macro_pin_buffers 2

That round still preferred the movable margin once the fixed bounds were met, and kept the chain with 0.003 ns over the flow's margin; commit ``44594e3`` would keep ``sg13g2_buf_2`` there. The functional round added ``sg13g2_buf_8`` at the second copy only and read a least margin of 0.041 ns against the 0.1 ns bound. No top register needed a buffer of its own on this run. The weak-driver pass buffered ten SRAM inputs beside the pin: seven in the shift round, two in mbist and one in func, among them ``u_slave_dump`` ``A_BIST_ADDR[2]``, the pin that ended at 0.604 ns on run D.

``make check-flat-timing`` on run P's final databases, at four threads::

   func   slow  setup  +0.167   FAIL g_corr[1].u_corr: a top register captures 0.552 ns before the partition's mean, 0.5 allowed
   func   fast  hold   +0.061   FAIL g_corr[0].u_corr: a top register captures 0.066 ns after the partition's mean, 0.05 allowed
   shift  slow  setup  +1.053   PASS
   shift  fast  hold   +0.039   PASS

Against the bounds of commit ``8f2e320`` these stand 0.248 ns and 0.034 ns inside. The binding registers were ``u_ambiguity_engine.score_word[55]`` (a ``scan_out`` launch register, moved early for its pad) at slow and ``u_slave_loop.input_record[215]`` at fast. The flow's last reading of that fast bound was 0.059 ns after the mean, 0.007 ns short of flat timing, within the 0.015 ns margin. Flat setup equalled the last mbist pass's +0.167 ns.

13. Two clean runs of commit ``44594e3``
========================================

Runs Q and R were two checkouts of ``44594e3`` with empty build folders, ``make signoff`` at the Makefile's eight threads, started side by side at 22:00 UTC beside the end of run P. Every stage database of both levels came out the same in both runs, the chip's detailed route and ECO included (``route.odb``, ``eco.odb`` and ``final.def`` byte-identical); the router's track assignment did not part them this time, so this is one sample of its race and not a cure.

The correlator with the new budgets passed sign-off in both runs (setup +2.083 ns, hold +0.034 ns, 28 checks). At the chip, the tree stage had put the second copy's clock pin earlier than on run P, and the mbist round read ``u_slave_loop.input_record[38]`` capturing 0.270 ns after that copy's mean at the fast corner as built::

   eco_mbist partition_clock margin -0.170 (g_corr[1].u_corr capture late at fast -0.170, ...) as built
   eco_mbist partition_chain g_corr[0].u_corr kept {sg13g2_buf_2}
   eco_mbist partition_chain g_corr[1].u_corr kept {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2}
   eco_mbist retap_buffers 1 refused 0
   eco_func partition_chain g_corr[1].u_corr kept {sg13g2_buf_8}
   eco_func retap_buffers 32 refused 0
   eco_func partition_clock margin 0.007 (g_corr[0].u_corr capture late at fast 0.007, copy g_corr[1].u_corr) after chains and taps

The second copy thus ended with four buffers in front of its clock pin and 33 top registers with a buffer of their own. The functional round's repair left setup at -0.056 ns, and the last mbist pass brought it to +0.138 ns.

Results of ``make signoff``, the same in both runs (each 3 h 25 min wall, beside run P's end and each other):

==========================================  ============================================================
Item                                        Runs Q and R
==========================================  ============================================================
correlator sign-off                         SIGNOFF PASS, 28 checks; setup +2.083 ns, hold +0.034 ns
chip sign-off                               SIGNOFF FAIL: only ``record``, 30 checks pass
setup, func and mbist, slow                 +0.138 ns
hold, shift and func, fast                  +0.047 ns
port register skew                          0.437 ns (``u_sample_capture.captured[2]``, slow)
slew and load                               no pin over; ten SRAM inputs buffered beside the pin
``record``                                  cell area 485,746 (475,872 recorded), power 73.35 mW (70.46),
                                            excepted endpoints 1,212 (1,272)
strict antenna deck                         pass, no marker
``make checks``                             fail: flat skew bound only; utilization 56.85%, IR share,
                                            scan balance and grid electromigration (65.58%) pass
four-state, scan shift, hand-off            pass
==========================================  ============================================================

The ``record`` figures moved with this commit's changes (the partition's tighter budgets, four buffers at the second copy's clock pin, 33 top registers with a buffer of their own, the SRAM input buffers), and were renewed from run Q's database with ``signoff run signoff/chip.toml --only size,power,exceptions --record`` and ``--only placement --record``.

Flat timing, func and mbist, fast corner::

   FAIL g_corr[1].u_corr: a top register launches 0.104 ns before the partition's mean, 0.10 allowed
   flat_skew_pins func fast g_corr[1].u_corr launch channel_config[31]$_DFFE_PN0P_/CLK ...

At the slow corner a top register captures at most 0.722 ns before the second copy's mean, against 0.8. The ECO hook's own arithmetic, run on run Q's final database with a fresh extraction, reads ``channel_config[31]`` 0.098 ns early, so 0.006 ns of the miss lies between the hook's reading of the copy's mean (from the partition's views) and flat timing's, and the rest came after the functional round's reading: that round added an ``sg13g2_buf_8`` at the second copy's clock pin and timed it without wire, and no later pass reads the bounds. The register was not given a buffer of its own, since the round read it at least 0.015 ns inside the bound. The next step is a reading of the bounds in the last passes, after the hook's buffers are routed, with taps there, and a fast margin that covers the 0.006 ns between the hook and flat timing.

No release 2.1 was made.

After the renewal, ``signoff run signoff/chip.toml -j 8`` on run Q's database gave ``SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults``. That is a run of sign-off, not of ``make signoff``: the project's flat skew check still fails on the same database.
