# NANYUKI-HDG

NANYUKI-HDG is a dual-antenna GPS L1 heading baseband for single-board GNSS compasses, built as a full IHP SG13G2 chip with a 48-pad ring and a 102.3 MHz core clock. Two front-ends deliver 2-bit I/Q samples at 25.575 MS/s on a sample clock that the chip forwards. Eight channels, served by two time-multiplexed correlator partitions, track one satellite each on both antennas. Host firmware closes the master code and carrier loops over SPI, an on-chip second-order loop tracks each channel's carrier phase difference between the antennas, and at each measurement epoch an ambiguity engine scores 1,024 heading bins over seven double differences and reports the best bin with its integer cycles. Seven SRAM macros hold the heading table, two score banks, the dump rings and the loop state, and one March C- controller tests them all.

![Routed chip](runs/chip_route.png)

*Routed chip of ECO trial D, commit `85d0aeb` (run record `runs/chip_eco_modes.rst`): SRAMs in blue, the two correlator partitions in green, top-level cells coloured by unit (slave loop red, ambiguity engine blue, dump store violet, register file orange, SPI pink), fill cells left out.*

## Status

The design is **not signed off**. The last clean `make signoff` is of commit `6bad7fb` (`THREADS=8`, empty build folder, 2 h 44 min, run record `runs/chip_clean_signoff.rst`). It built both levels to GDS and gave:

| Level or script | Result |
|---|---|
| `correlator` sign-off | **SIGNOFF PASS** (27 checks); the release run on the same database also passes (`runs/release_correlator.rst`) |
| `chip` sign-off | SIGNOFF FAIL: slack, clocks and electrical open with three small misses; `record` failed against the figures of an older build, which `runs/signoff.csv` now replaces with this run's |
| Four-state, scan shift, hand-off views and documents | pass |
| Utilization, IR share, scan balance, electromigration | pass |
| Flat timing | fail on its skew bounds and the shift removal miss |
| Stricter antenna deck | fail, two nets at ratios of 200.4 and 202.2 (limit 200) |

Since then the chip's ECO stage has been changed and tried four times (trials A to D) on one routed chip, built by `make` from an empty build folder with the scripts up to the route stage unchanged (run record `runs/chip_eco_modes.rst`). The partition's sign-off on that build gave SIGNOFF PASS (28 checks). The chip's sign-off of trial D, commit `85d0aeb`, gave:

| Check or script | Trial D | Clean run of `6bad7fb` |
|---|---|---|
| Port register skew (`clocks`) | pass; the six output launch registers 0.25 to 0.28 ns before the mean at the ECO round | 0.599 ns against 0.5 |
| Slew, capacitance, fanout (`electrical`) | pass on every pin | one pad output at 1.23 ns against 1.2 |
| Setup, every mode and corner | met | met (+0.109 ns) |
| Shift removal at the reset synchronizer | -0.100 ns (fast) | -0.066 ns (fast) |
| Shift hold from the front-end inputs | -0.136 ns (fast) on `fe_a_i[1]` | met |
| Routing, DRC, LVS, IR, record and the other checks | pass | pass (DRC and LVS), record failed |
| Verdict | SIGNOFF FAIL: `clocks` and `electrical` pass but their pending rows were still listed, which this commit removes; `slack` open | SIGNOFF FAIL |
| Flat timing | setup met; shift hold as above; fast skew bound 0.118 ns against 0.05 | skew bounds 0.578 and 0.102 ns |
| Utilization, scan balance, scan shift, electromigration, four-state on the netlists | pass (56.60%; 0.15%; highest grid use 47.16%) | pass |

This session changed the reset bound and the front-end capture clocks (run record `runs/chip_reset_capture.rst`): the bound on `rst_n` in func and mbist is one core period instead of 5.0 ns (commit `ccf51b6`, reasons in the constraints and in `doc/floorplan.rst` section 6), and the tree stage moves the eight front-end capture registers and the sample clock divider 0.3 ns ahead of the mean, so that shift hold gains and functional setup keeps its slack. On trial E (that tree stage on trial D's placement, `signoff run --only slack,clocks,electrical`), both shift misses closed: removal at the reset synchronizer +0.337 ns and hold met everywhere (+0.038 ns). Trial E showed three new misses (the capture registers 0.594 ns before the mean once routed, one net at 2.656 ns slew against 2.507, and a -0.025 ns setup path through that net), which the ECO stage of commit `e60fac3` repairs.

Three clean `make signoff` runs were started: that of `ccf51b6` was stopped when the tree stage hung a capture register on the SPI clock's tree (fixed in `d28333b`), that of `d28333b` was stopped for `e60fac3`, and that of `e60fac3` built the partition to SIGNOFF PASS (28 checks) and passed the four-state and scan shift scripts, but its chip ECO stage aborted in OpenSTA once buffers stood in front of the divider's clock pin (fixed in `7e1c1ce`, which leaves the divider out of the ECO's clock hook). The ECO stage of `7e1c1ce` was then run again on that clean run's routed chip (`THREADS=8 make LEVEL=chip final`, stages up to route kept), and `signoff run --only slack,clocks,electrical` on its final database gave (`runs/chip_reset_capture.rst` section 7):

| Check or script | ECO of `7e1c1ce` on the route of `e60fac3` | Trial D |
|---|---|---|
| Port register skew (`clocks`) | pass (21 of 21) | pass |
| Slew, capacitance, fanout (`electrical`) | pass (28 of 28) | pass |
| Setup, every mode and corner | met (+0.088 ns) | met (+0.070 ns) |
| Shift removal at the reset synchronizer | met | -0.100 ns (fast) |
| Shift hold from the front-end inputs | -0.028 ns (fast), one endpoint (`captured[7]`) | -0.136 ns (fast), three endpoints |
| Flat timing | setup met; shift hold as above; fast skew bound 0.100 ns against 0.05 | setup met; fast skew bound 0.118 ns |
| Utilization, scan balance | pass (56.60%; 0.15%) | pass |

The other sign-off checks (routing, DRC, LVS, IR, antennas, record) and the electromigration, IR share and stricter antenna scripts were not run on that database, and no clean `make signoff` of the current scripts has completed.

The targets table comes from the clean run of `6bad7fb`, unless the row names another. The RTL is frozen at commit `1d371e9` (`runs/rtl_freeze.rst`), with `NUM_CHANNELS = 8`.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 9.775 ns, WNS >= 0 | partition +2.154 ns; chip +0.109 ns (func and mbist), from -0.267 ns at commit `8f5cfff` and -4.880 ns before the floorplan change; flat timing agrees | sign-off of both levels, `make check-flat-timing` |
| Hold, every mode and corner | >= 0 | partition +0.039 ns (shift, fast); chip +0.047 ns (func and mbist, fast) and +0.112 ns (shift, slow) | sign-off |
| Recovery and removal | >= 0 | chip removal -0.066 ns (fast) and -0.009 ns (typical) at the reset synchronizer's two clear pins in shift mode; recovery +1.52 ns (func, slow) | sign-off |
| Port budgets (FE 18/2 ns, SPI 22 and 20 ns, others 2 ns, shift 10 ns) | met | met on every port | sign-off |
| Clock pin slew at typical, port register skew | 150 ps, 0.5 ns | slew 37 ps; port skew 0.599 ns (five output launch registers early once extracted), from 0.945 ns | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | one pin over: the `test_mode` pad's core output, 1.23 ns against 1.2 (from 25 slew and 20 load pins) | sign-off `electrical` |
| Partition registers against the top's | within the port budgets | one top register captures 0.578 ns before the second partition's mean (0.5 allowed); 0.077 and 0.102 ns late at fast (0.05 allowed) | `make check-flat-timing` |
| Utilization | 56% | 56.57% (standard cells of both levels and the SRAMs over the 1,900 um core) | `make check-utilization` |
| Die | 6.76 mm2 goal | 2,600 x 2,600 um, core 1,899.84 x 1,897.56 um | sign-off `goals`, `doc/plan.rst` section 9 |
| Offset latency, uncontended | <= 10 cycles | 8 | bench `+test=workload` (sign-off) |
| Best bin after the epoch, beyond (channels - 1) x 1,024 | <= 700 cycles | 21 | bench `+test=workload` (sign-off) |
| Sweep cycles per double difference | 1,024 | 1,024 | bench `+test=workload` (sign-off) |
| MBIST of all seven macros | <= 15,000 cycles | 10,246 | bench `+test=mbist` (sign-off) |
| Four scan chains within 5% | 5% | 1,985 to 1,988 flops, 0.15% apart; shift simulation passes through all four on the routed netlists | `make check-scan-balance`, `make scan-shift` |
| Static IR drop | 1% partition, 2% top, 3% per rail | partition 0.074% VDD and 0.074% VSS; top 0.928% VDD and 0.811% VSS fed at the core supply pads; summed 1.00% and 0.89% | sign-off, `make check-ir-share` |
| Grid DC electromigration at 125 C | within the kit's limits | every grid segment of both levels within the derated limits; highest use 49.3% (chip VDD Metal1) | `make check-em` |
| Power, workload at the typical corner | recorded | 70.46 mW, of which 38.49 mW in the SRAMs (an estimate from the kit's Liberty) and 2 x 19.23 mW in the partitions from their own run | sign-off |
| Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | as stated | chip signals on Metal2 to Metal5 (Metal1 for pin access), clocks on Metal4 and Metal5, ports on the pads' Metal5 pins | sign-off `routing` |
| DRC, LVS, antennas | clean | both levels: DRC with density, LVS and the sign-off antenna check pass, router 0 violations. The stricter antenna deck flags two nets at 200.4 and 202.2 (limit 200) | sign-off, `make chip-antenna-strict` |
| Seal ring and fill at the chip | present, density met | seal ring and tiled fill; density in the chip's DRC | `make chip-gds`, sign-off |
| Mutants | 85% of 30, 70% of 20 | chip 93.3% and 95.0%; partition 96.7% and 80.0% | sign-off |
| Coverage | 90% lines and branches | 98.7% lines, 97.1% branches (chip); 99.5% and 98.7% (partition) | sign-off, in CI |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL (frozen), the reference model, the chip testbench (eleven runs, all passing on RTL and on both levels' netlists), coverage and mutants at both levels, the partition from RTL to GDS with SIGNOFF PASS in the clean run and in its release run, and on the chip: the floorplan with the middle passage, the pad ring with ports on the pads' Metal5 pins, setup in every mode at every corner and hold in func and mbist, port budgets, port register skew and electrical limits (trial D), routing, DRC, LVS, the scripted ECO stage, GDS with seal ring and fill, the hand-off documents and views, and the project's checks for utilization, IR share, electromigration, scan balance, scan shift and four-state reset.

Open, each in `signoff/pending` with its figure and cause:
- Shift hold from `fe_a_i[1]` into `u_sample_capture.captured[7]`, -0.028 ns at the fast corner (ECO of `7e1c1ce`). The ECO's mbist round delays the capture registers' clocks to keep the port register skew after the shift round has timed their hold, and the last shift pass leaves input ports out of hold repair; the paths' functional setup has 0.46 ns or more to spare, so the last shift pass can pad them (not yet tried). Removal at the reset synchronizer closed with the one-period bound on `rst_n`.
- Flat timing: setup passes; at the fast corner the top registers that capture from the partitions stand 0.100 ns after both partitions' means (0.05 allowed; 0.098 and 0.118 ns on trial D). They are 114 `u_slave_loop.input_record` registers; with the launch side and the slow bound, the top registers on `g_corr[1]`'s paths spread over 0.104 ns where the bounds leave 0.1 (`runs/chip_reset_capture.rst` section 5). The fix, earlier taps for their leaf buffers in the tree stage, was not tried.
- The stricter antenna deck's two nets at 200.4 and 202.2 (clean run of `6bad7fb`; not run since).

Closed since the clean run, on trial D: port register skew (the ECO stage delays the output launch registers' clocks on extracted parasitics, `flow/chip/eco_clocks.tcl`), and every slew and load limit (the last passes buffer weak drivers).

Noticed and left alone:
- An interrupt clear written in the last cycle of a sweep releases the score map that was just published (`doc/interface.rst` section 4.3.2). The RTL is frozen, so the document gives the firmware rule that avoids it, and no testbench run covers it yet.
- The grid electromigration check derates the kit's 105 C current limits to 125 C by Black's equation with assumed figures (0.9 eV, n = 2), since the kit gives none (`runs/own_checks.rst` section 9).
- `flow/chip/cts_tree.tcl` still inserts its buffers with its own OpenDB edits, of the same shape as `buffer_at_pin` in `flow/common/drivers.tcl` (the duplicates tool lists the pair). It was first left apart so that the tree stage's inputs stayed unchanged; the stage has changed since, and folding the two was not done.
- A design limit set by `set_max_transition` in an OpenROAD session could not be raised again by a second call (the tighter value stayed), so the 2.25 ns reading limit of `buffer_weak_drivers` holds for the rest of each ECO round.
- The route stage of the trials' build gave setup -0.379 ns where the clean run of the same scripts at the same thread count gave -0.443 ns; the cause was not looked for.
- `doc/handoff.rst` keeps the clean run's timing tables; the trials are not in it.

## Release 1.0

Release 1.0 is made from the routed database of the clean `make signoff` of commit `6bad7fb`, and the chip in it is **not signed off**. The release runs read that database:

| Level | Command | Verdict |
|---|---|---|
| `correlator` | `signoff run signoff/correlator.toml --release -j 3` | SIGNOFF PASS, 27 checks (`runs/release_correlator.rst`) |
| `chip` | `signoff run signoff/chip.toml --release -j 8` | SIGNOFF FAIL on slack, clocks and electrical; 28 checks pass, `record` among them (`runs/chip_clean_signoff.rst` section 5) |

Release notes. The release holds the RTL, the testbench, the constraints by mode, the flow from synthesis to GDS with the ECO stage, the sign-off configurations and the hand-off documents (`doc/handoff.rst`, `doc/integration.rst`); `make handoff` writes the views. Its known limitations are the open items above, each with its best figure: shift removal -0.066 ns at two clear pins, port register skew 0.599 ns, one pad output slew of 1.23 ns, the flat timing skew bounds and the stricter antenna deck's two nets. SRAM power and timing rest on the kit's Liberty models and are estimates.

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only `SIGNOFF PASS` is signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, `jq`, and the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

## Test command

    bash .ci/run

It installs the Debian packages it uses, then runs `make ci` (`scripts/ci.sh`): the reference vectors against the committed ones, the unit testbenches, the four-state reset check, `signoff run signoff/chip.toml --only lock,design,bench,coverage,mutants`, the correlator through placement with its checks and early sign-off, and the chip's synthesis with its early sign-off (on the partition's stand-in views). It ends with a line `N passed, M failed`.

## Building

`make LEVEL=correlator final` or `make LEVEL=chip final` builds a level to its final database and GDS in `build/LEVEL/`, one database per stage (synth, floorplan, pdn, place, cts, route, eco on the chip, final), and redoes a stage only when the content of its inputs changes. The chip's eco stage repairs the routed database one mode at a time (shift, mbist, func), then gives each earlier mode a last pass for setup, hold between registers and weak drivers (`flow/common/eco.tcl`). The chip reads the partition's views from `build/correlator/`, so the partition is built first. `make chip-gds` adds the seal ring and fill, `make chip-antenna-strict` runs the kit's antenna deck without diode credit, and `make handoff-docs` regenerates the pinout and scan chain tables of `doc/handoff.rst` from the routed chip and checks the pinout against the GDS.

`make checks` runs the project's own checks on the final databases: flat timing across the hierarchy, utilization, IR share between the levels, scan balance and grid electromigration. `make scan-shift`, `make fourstate` and `make fourstate-netlist` run the scan shift and four-state simulations.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each, the strict antenna deck, the four-state and scan shift simulations and `make checks`, and writes the hand-off views with `make handoff` (GDS with seal ring and fill, LEF, Liberty, netlists, SPEF and SDC of each level and mode, in `build/handoff/`, none committed). It takes several hours and runs outside CI.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Design specification: levels, clocks and resets, units, sizes, budgets |
| `doc/interface.rst` | Ports, registers and timing, with the outcome of every pair of requests that can meet |
| `doc/floorplan.rst` | Chip floorplan, pad ring, power grid and clock structure |
| `doc/integration.rst` | Board integration notes |
| `doc/handoff.rst` | Hand-off to package and test engineering: pinout, scan and MBIST, results |
| `doc/design_review.rst` | Faults found in the plan and the changed floorplan, with their fixes and covering runs |
| `doc/units/` | One document per unit |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `nanyuki_chip` is the top, `nanyuki_correlator` the partition |
| `tb/` | The chip testbench, written from the specification |
| `model/` | Python reference model; `python3 model/nanyuki_model.py` writes the vectors in `tests/cases/` |
| `tests/` | Unit testbenches, the four-state check, vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD stages under make (`flow/flow.mk`), with each level's settings and hooks |
| `scripts/` | Project checks, scan and four-state simulations, hand-off generators |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Specification, interface, floorplan, integration, hand-off, design review |
| `runs/` | Run table (`runs.csv`), sign-off figures (`signoff.csv`), run records and pictures |
