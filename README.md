# NANYUKI-HDG

NANYUKI-HDG is a dual-antenna GPS L1 heading baseband for single-board GNSS compasses, built as a full IHP SG13G2 chip with a 48-pad ring and a 102.3 MHz core clock. Two front-ends deliver 2-bit I/Q samples at 25.575 MS/s on a sample clock that the chip forwards. Eight channels, served by two time-multiplexed correlator partitions, track one satellite each on both antennas. Host firmware closes the master code and carrier loops over SPI, an on-chip second-order loop tracks each channel's carrier phase difference between the antennas, and at each measurement epoch an ambiguity engine scores 1,024 heading bins over seven double differences and reports the best bin with its integer cycles. Seven SRAM macros hold the heading table, two score banks, the dump rings and the loop state, and one March C- controller tests them all.

![Routed chip](runs/chip_route.png)

*Routed chip of run Q, the clean `make signoff` of commit `44594e3` (run record `runs/chip_repeatable_flow.rst` section 13): SRAMs in blue, the two correlator partitions in green, top-level cells coloured by unit (slave loop red, ambiguity engine blue, dump store violet, register file orange, SPI pink), fill cells left out.*

## Status

Not signed off. Release 2.0 was made from the clean `make signoff` of commit `d3c2092`, and clean rebuilds do not reproduce it. Release 2.1 has not been made. The latest two clean runs, Q and R of commit `44594e3` (side by side, from empty build folders at eight threads, 3 h 25 min each beside other work), gave identical databases at every stage of both levels, the chip's routed and final databases included, and identical reports (run record `runs/chip_repeatable_flow.rst` sections 12 and 13):

| Clean run | `correlator` sign-off | `chip` sign-off | `make checks` | Other scripts |
|---|---|---|---|---|
| `d3c2092` (release 2.0, 1 h 59 min) | SIGNOFF PASS | SIGNOFF PASS | pass | pass; strict antenna deck 2 gates at 211.5 |
| `58a020a`, an earlier rebuild (3 h 35 min) | SIGNOFF PASS | SIGNOFF FAIL: one load at 301.8 fF (300) | pass | pass; strict antenna deck 4 gates at 211.5 to 213.7 |
| `58a020a`, run B (2 h 34 min) | SIGNOFF PASS | SIGNOFF FAIL: `record` only | **fail**: flat skew bounds | pass |
| `7c11e81`, runs C and D (2 h 38 min) | SIGNOFF PASS | SIGNOFF FAIL: `record` (C); SRAM input slew 0.604 ns and `record` (D) | **fail**: flat skew bounds | pass |
| `44594e3`, runs Q and R (3 h 25 min) | SIGNOFF PASS | SIGNOFF FAIL: `record` only (30 checks pass); after the record's renewal, SIGNOFF PASS with 31 checks on run Q's database | **fail**: flat skew bound by 0.004 ns | pass; strict antenna deck passes |

Commit `8f2e320` gave the partition's port budgets a term for the top's clock skew (0.3 ns on each maximum budget, 0.05 ns off each minimum one), so that the flat skew bounds are 0.8 ns at the slow corner and 0.1 ns at the fast one, where the top registers on a copy's paths spread over about 0.1 ns. The ECO now chains each copy's clock pin on its own, delays top registers that stand too early at their own clock pins, and buffers an SRAM input beside the pin once its slew passes 90% of its own limit. On runs Q and R one register, `channel_config[31]`, launches 0.104 ns before the second copy's mean at the fast corner against 0.1 (`signoff/pending`): the ECO hook last read the bounds before its functional round's buffers were routed, and no later pass reads them again. Flat setup (+0.138 ns) and hold (+0.047 ns) are met.

The chip's `record` miss is the figures that the new budgets and clock buffers moved (cell area 485,746 against 475,872 um2, power 73.35 against 70.46 mW, excepted endpoints 1,212 against 1,272); `runs/signoff.csv` was renewed from run Q's database. The runs parted earlier at the detailed router's track assignment, which races between threads; runs Q and R did not part there, which shows the race is not certain, not that it is gone.

The figures below come from run Q of commit `44594e3` (run R gave the same) unless a row names another run. The RTL is frozen at commit `1d371e9` (`runs/rtl_freeze.rst`), with `NUM_CHANNELS = 8`.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 9.775 ns, WNS >= 0 | partition +2.083 ns; chip +0.138 ns (func and mbist, slave loop); flat timing agrees | sign-off of both levels, `make check-flat-timing` |
| Hold, every mode and corner | >= 0 | partition +0.034 ns; chip +0.047 ns (shift and func, fast) | sign-off |
| Recovery and removal | >= 0 | chip recovery +1.171 ns (func, slow), removal +0.450 ns (func, fast, the MISO register's clear) and +0.186 ns (shift, fast, the reset synchronizer) | sign-off |
| Port budgets (FE 18/2 ns, SPI 22 and 20 ns, others 2 ns, shift 10 ns) | met | met on every port (run C: worst output setup +0.471 ns, `scan_out[2]`; not read for run Q) | sign-off |
| Clock pin slew at typical, port register skew | 150 ps, 0.5 ns | slew 41 ps; port skew 0.437 ns (`u_sample_capture.captured[2]`, slow) | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over in any mode or corner | sign-off `electrical` |
| Partition registers against the top's | within the port budgets (0.8 ns at slow, 0.1 ns at fast) | **missed by 0.004 ns**: `channel_config[31]` launches 0.104 ns before the second copy's mean at fast; at slow a top register captures at most 0.722 ns before it | `make check-flat-timing` |
| Utilization | 56% | 56.85% (standard cells of both levels and the SRAMs over the 1,900 um core) | `make check-utilization` |
| Die | 6.76 mm2 goal | 2,600 x 2,600 um, core 1,899.84 x 1,897.56 um | sign-off `goals`, `doc/plan.rst` section 9 |
| Offset latency, uncontended | <= 10 cycles | 8 | bench `+test=workload` (sign-off) |
| Best bin after the epoch, beyond (channels - 1) x 1,024 | <= 700 cycles | 21 | bench `+test=workload` (sign-off) |
| Sweep cycles per double difference | 1,024 | 1,024 | bench `+test=workload` (sign-off) |
| MBIST of all seven macros | <= 15,000 cycles | 10,246 | bench `+test=mbist` (sign-off) |
| Four scan chains within 5% | 5% | 1,985 to 1,988 flops, 0.15% apart; shift simulation passes through all four on the routed netlists | `make check-scan-balance`, `make scan-shift` |
| Static IR drop | 1% partition, 2% top, 3% per rail | partition 0.078%; top 0.945% fed at the core supply pads | sign-off, `make check-ir-share` |
| Grid DC electromigration at 125 C | within the kit's limits | every grid segment of both levels within the derated limits; highest use 65.58% | `make check-em` |
| Power, workload at the typical corner | recorded | 73.35 mW, 19.27 mW of it in each partition (their own run) | sign-off |
| Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | as stated | chip signals on Metal2 to Metal5 (Metal1 for pin access), clocks on Metal4 and Metal5, ports on the pads' Metal5 pins | sign-off `routing` |
| DRC, LVS, antennas | clean | both levels: DRC with density, LVS and the sign-off antenna check pass, router 0 violations. The stricter antenna deck passes on runs B, C, D, Q and R | sign-off, `make chip-antenna-strict` |
| Seal ring and fill at the chip | present, density met | seal ring and tiled fill; density in the chip's DRC | `make chip-gds`, sign-off |
| Mutants | 85% of 30, 70% of 20 | chip 93.3% and 95.0%; partition 96.7% and 80.0% | sign-off |
| Coverage | 90% lines and branches | 98.7% lines, 97.1% branches (chip); 99.5% and 98.7% (partition) | sign-off, in CI |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL (frozen), the reference model, the chip testbench (eleven runs passing on RTL and on both levels' netlists, and the `requests` run of single-request cases of `doc/interface.rst` section 4.3, passing on RTL and not yet run on netlists), coverage and mutants at both levels, both levels from RTL to GDS in one `make signoff`, the correlator signed off in every clean run, the floorplan with the middle passage, the pad ring with ports on the pads' Metal5 pins, the scripted ECO stage, GDS with seal ring and fill, the hand-off documents and views, the project's checks, the patches of the RESULT clear ECO with its bench on the patched copy (`eco/`, `runs/eco_result_clear.rst`), and that ECO's layout stage, `make chip-eco`, whose frozen and equivalence checks pass (`runs/eco_result_clear_layout.rst`).

Open:
- The flat timing check's partition skew bounds (`signoff/pending`): one register misses the fast bound by 0.004 ns on runs Q and R. The ECO hook's own arithmetic on the final database reads it 0.006 ns inside the bound and its last reading in the functional round 0.017 ns or more inside, so the hook needs a reading after its buffers are routed (a last pass that reads the bounds again) and a wider fast margin.
- Release 2.1, which waits for the item above.
- Repeatable builds: the detailed router's track assignment can give another chip on another run of the same commit (`runs/chip_repeatable_flow.rst` section 3.2). Runs Q and R were not parted by it.
- Each ECO pass routes every signal net again after its repair, so slew and load at sign-off spread by up to 40% from what the last pass repaired against (`doc/floorplan.rst` section 8).
- The ECO of the RESULT clear (`doc/interface.rst` section 4.3.2) needs a signed-off frozen chip to start from. Its layout stage ran at four threads on the final database of run Q, and `signoff run signoff/chip_eco.toml` there passed 29 checks (frozen, equiv, bench, slack, electrical among them) and failed `lvs`, `levels` and `record`, which look for the partition's own sign-off run and for recorded figures that the trial's folder did not hold (`runs/eco_result_clear_layout.rst` section 7). The `mbist_reset` case fails on the frozen and on the patched RTL, since the table macro's model stops the run when a core reset drops its BIST enable.

Noticed and left alone:
- An SRAM signal pin whose route-stage diode ends up behind a later hold buffer keeps a long bare net (the loop state SRAM's `A_ADDR[0]` on run A). The strict deck passed on runs B, C and D, and nothing holds it there.
- The grid electromigration check derates the kit's 105 C current limits to 125 C by Black's equation with assumed figures (0.9 eV, n = 2), since the kit gives none (`runs/own_checks.rst` section 9).
- `flow/chip/cts_tree.tcl` inserts its buffers with its own OpenDB edits, of the same shape as `buffer_at_pin` in `flow/common/drivers.tcl`.
- A design limit set by `set_max_transition` in an OpenROAD session could not be raised again by a second call, so the 2.25 ns reading limit of `buffer_weak_drivers` holds for the rest of each ECO round.

## Release 2.0

Release 2.0 is made from the databases of the clean `make signoff` of commit `d3c2092`, and both levels in it were signed off on those databases (`runs/chip_partition_clocks.rst` section 7):

| Level | Command | Verdict |
|---|---|---|
| `correlator` | `signoff run signoff/correlator.toml --release -j 4` | SIGNOFF PASS, 28 checks |
| `chip` | `signoff run signoff/chip.toml --release -j 8` | SIGNOFF PASS, 31 checks |

A clean rebuild of that design does not give those databases, and none of the clean rebuilds since passed every item (the Status section). Release 2.1 has not been made: runs Q and R agree, but both miss one flat skew bound. Release 1.0 was made from the clean run of commit `6bad7fb`, whose chip was not signed off (`runs/chip_clean_signoff.rst` section 5, `runs/release_correlator.rst`).

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only `SIGNOFF PASS` is signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, `jq`, and the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

## Test command

    bash .ci/run

It installs the Debian packages it uses, then runs `make ci` (`scripts/ci.sh`): the reference vectors against the committed ones, the unit testbenches, the four-state reset check, `signoff run signoff/chip.toml --only lock,design,bench,coverage,mutants`, the correlator through placement with its checks and early sign-off, and the chip's synthesis with its early sign-off (on the partition's stand-in views). It ends with a line `N passed, M failed`.

## Building

`make LEVEL=correlator final` or `make LEVEL=chip final` builds a level to its final database and GDS in `build/LEVEL/`, one database per stage (synth, floorplan, pdn, place, cts, route, eco on the chip, final), and redoes a stage only when the content of its inputs changes. The chip's eco stage repairs the routed database one mode at a time (shift, mbist, func), then gives each earlier mode a last pass for setup, hold between registers and weak drivers (`flow/common/eco.tcl`). The chip reads the partition's views from `build/correlator/`, so the partition is built first. `make chip-gds` adds the seal ring and fill, `make chip-eco` makes the RESULT clear ECO on the chip's final database into `build/chip_eco/` (`eco/README.rst` section 5), `make chip-antenna-strict` runs the kit's antenna deck without diode credit, and `make handoff-docs` regenerates the pinout and scan chain tables of `doc/handoff.rst` from the routed chip and checks the pinout against the GDS.

`make checks` runs the project's own checks on the final databases: flat timing across the hierarchy, utilization, IR share between the levels, scan balance and grid electromigration. `make scan-shift`, `make fourstate` and `make fourstate-netlist` run the scan shift and four-state simulations.

The build runs at eight threads (`THREADS` in `flow/flow.mk`); another count must be given on make's command line, and gives another layout. `make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each, the strict antenna deck, the four-state and scan shift simulations and `make checks`, and writes the hand-off views with `make handoff` (GDS with seal ring and fill, LEF, Liberty, netlists, SPEF and SDC of each level and mode, in `build/handoff/`, none committed). It takes several hours and runs outside CI.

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
| `eco/` | RTL and test patches of the RESULT clear ECO, applied to a copy by `make eco-copy` |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Specification, interface, floorplan, integration, hand-off, design review |
| `runs/` | Run table (`runs.csv`), sign-off figures (`signoff.csv`), run records and pictures |
