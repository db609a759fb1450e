# NANYUKI-HDG

NANYUKI-HDG is a dual-antenna GPS L1 heading baseband for single-board GNSS compasses, built as a full IHP SG13G2 chip with a 48-pad ring and a 102.3 MHz core clock. Two front-ends deliver 2-bit I/Q samples at 25.575 MS/s on a sample clock that the chip forwards. Eight channels, served by two time-multiplexed correlator partitions, track one satellite each on both antennas. Host firmware closes the master code and carrier loops over SPI, an on-chip second-order loop tracks each channel's carrier phase difference between the antennas, and at each measurement epoch an ambiguity engine scores 1,024 heading bins over seven double differences and reports the best bin with its integer cycles. Seven SRAM macros hold the heading table, two score banks, the dump rings and the loop state, and one March C- controller tests them all.

![Routed chip](runs/chip_route.png)

*Routed chip of the clean `make signoff` of commit `d3c2092` (run record `runs/chip_partition_clocks.rst`): SRAMs in blue, the two correlator partitions in green, top-level cells coloured by unit (slave loop red, ambiguity engine blue, dump store violet, register file orange, SPI pink), fill cells left out.*

## Status

Both levels are signed off. The clean `make signoff` of commit `d3c2092` (`THREADS=8`, empty build folder, 1 h 59 min, run record `runs/chip_partition_clocks.rst` section 6) built both levels to GDS and gave:

| Level or script | Result |
|---|---|
| `correlator` sign-off | **SIGNOFF PASS** (28 checks) |
| `chip` sign-off | **SIGNOFF PASS** (31 checks; `frozen`, `rebuilt` and `faults` not applicable) |
| Four-state reset (RTL and netlists), scan shift, hand-off views and documents | pass |
| `make checks`: flat timing, utilization, IR share, scan balance, grid electromigration | pass |
| Stricter antenna deck (`make chip-antenna-strict`) | **fail**: two gates at a ratio of 211.5 (limit 200), open in `signoff/pending` |

The figures in this README come from that run unless a row names another. How each class of the first full pass's misses went, from that pass (commit `e900ef4`, `runs/chip_route_signoff.rst`) through the clean run of `6bad7fb` (`runs/chip_clean_signoff.rst`) to the clean run of `d3c2092`:

| Class | First full pass | Clean run of `6bad7fb` | Clean run of `d3c2092` |
|---|---|---|---|
| Setup, every mode and corner | -4.880 ns, 87 endpoints | +0.109 ns | +0.107 ns |
| Hold, every mode and corner | 320, 247 and 182 endpoints | +0.047 ns (func and mbist); shift met but for removal | +0.048 ns (func and mbist), +0.031 ns (shift) |
| SPI shift hold; `spi_cs_n` removal | -1.482 ns, 212 endpoints; -0.599 and -0.934 ns | met | met |
| Reset synchronizer removal in shift | met | -0.066 ns (fast), 2 endpoints | +0.357 ns (fast) |
| Output budgets (`scan_out[1]`, `spi_miso`) | -0.330 and -0.444 ns | met | met (+0.429 and +0.785 ns, slow) |
| Port register skew (0.5 ns) | 0.945 ns (commit `8f5cfff`) | 0.599 ns | 0.456 ns |
| Clock pin slew at typical (150 ps) | 249 ps at the divider | 37 ps | 36 ps |
| Slew and load limits | 276 slew and 101 load pins | 1 pin (1.23 ns against 1.2) | none |
| Routing check | fail | pass | pass |
| Flat timing's skew bounds | partition registers 0.44 to 0.74 ns after the top's (0.5) | 0.578 ns (slow, 0.5) and 0.102 ns (fast, 0.05) | met: 0.046 and 0.048 ns (fast), 0.460 ns (slow) |
| Stricter antenna deck | not run | 2 gates at 200.7 and 202.3 | 2 gates at 211.5 |

What closed the last misses (`runs/chip_reset_capture.rst`, `runs/chip_partition_clocks.rst`): the bound on `rst_n` became one core period (commit `ccf51b6`); the tree stage moves the front-end capture registers and the divider 0.3 ns ahead of the mean (`ccf51b6`, `d28333b`); the ECO's port clock hook holds them and the output launch registers to the port register rule on extracted parasitics (`e60fac3`, `7e1c1ce`); the last shift pass repairs the shift hold of every synchronous input with buffers only, and the mbist and functional rounds put one chain of buffers in front of both partitions' clock pins, chosen on extracted parasitics against the four skew bounds of the partition's budgets (`a2fe43d`, `doc/floorplan.rst` section 7).

The RTL is frozen at commit `1d371e9` (`runs/rtl_freeze.rst`), with `NUM_CHANNELS = 8`.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 9.775 ns, WNS >= 0 | partition +2.154 ns; chip +0.107 ns (func and mbist, slave loop into the offset registers); flat timing agrees | sign-off of both levels, `make check-flat-timing` |
| Hold, every mode and corner | >= 0 | partition +0.039 ns; chip +0.048 ns (func and mbist, fast) and +0.031 ns (shift, fast) | sign-off |
| Recovery and removal | >= 0 | chip recovery +0.455 ns (func, slow), removal +0.258 ns (func, fast, the MISO register's clear) and +0.357 ns (shift, fast, the reset synchronizer) | sign-off |
| Port budgets (FE 18/2 ns, SPI 22 and 20 ns, others 2 ns, shift 10 ns) | met | met on every port; worst output setup +0.429 ns (`scan_out[3]`, func, slow) | sign-off |
| Clock pin slew at typical, port register skew | 150 ps, 0.5 ns | slew 36 ps; port skew 0.456 ns (`score_word[55]`) | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over in any mode or corner | sign-off `electrical` |
| Partition registers against the top's | within the port budgets | top registers capture at most 0.048 ns after a partition's mean at fast (0.05 allowed) and 0.460 ns before it at slow (0.5) | `make check-flat-timing` |
| Utilization | 56% | 56.61% (standard cells of both levels and the SRAMs over the 1,900 um core) | `make check-utilization` |
| Die | 6.76 mm2 goal | 2,600 x 2,600 um, core 1,899.84 x 1,897.56 um | sign-off `goals`, `doc/plan.rst` section 9 |
| Offset latency, uncontended | <= 10 cycles | 8 | bench `+test=workload` (sign-off) |
| Best bin after the epoch, beyond (channels - 1) x 1,024 | <= 700 cycles | 21 | bench `+test=workload` (sign-off) |
| Sweep cycles per double difference | 1,024 | 1,024 | bench `+test=workload` (sign-off) |
| MBIST of all seven macros | <= 15,000 cycles | 10,246 | bench `+test=mbist` (sign-off) |
| Four scan chains within 5% | 5% | 1,985 to 1,988 flops, 0.15% apart; shift simulation passes through all four on the routed netlists | `make check-scan-balance`, `make scan-shift` |
| Static IR drop | 1% partition, 2% top, 3% per rail | partition 0.074% VDD and 0.074% VSS; top 0.929% VDD and 0.812% VSS fed at the core supply pads | sign-off, `make check-ir-share` |
| Grid DC electromigration at 125 C | within the kit's limits | every grid segment of both levels within the derated limits; highest use 47.94% | `make check-em` |
| Power, workload at the typical corner | recorded | 70.63 mW: 38.49 mW in the partitions (2 x 19.23 mW from their own run) and SRAMs, 13.77 mW in the clock network, 11.80 mW in registers, 6.40 mW in the pads | sign-off |
| Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | as stated | chip signals on Metal2 to Metal5 (Metal1 for pin access), clocks on Metal4 and Metal5, ports on the pads' Metal5 pins | sign-off `routing` |
| DRC, LVS, antennas | clean | both levels: DRC with density, LVS and the sign-off antenna check pass, router 0 violations. The stricter antenna deck flags two gates at 211.5 (limit 200) | sign-off, `make chip-antenna-strict` |
| Seal ring and fill at the chip | present, density met | seal ring and tiled fill; density in the chip's DRC | `make chip-gds`, sign-off |
| Mutants | 85% of 30, 70% of 20 | chip 93.3% and 95.0%; partition 96.7% and 80.0% | sign-off |
| Coverage | 90% lines and branches | 98.7% lines, 97.1% branches (chip); 99.5% and 98.7% (partition) | sign-off, in CI |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL (frozen), the reference model, the chip testbench (eleven runs, all passing on RTL and on both levels' netlists, and the `requests` run of single-request cases, passing on RTL), coverage and mutants at both levels, both levels from RTL to GDS with SIGNOFF PASS in one clean `make signoff`, the floorplan with the middle passage, the pad ring with ports on the pads' Metal5 pins, the scripted ECO stage, GDS with seal ring and fill, the hand-off documents and views, and the project's checks for flat timing, utilization, IR share, electromigration, scan balance, scan shift and four-state reset.

Open, in `signoff/pending` with its figure and cause:
- The stricter antenna deck (the kit's deck without diode credit, `runs/chip_antenna_strict.rst`) flags two gates at a ratio of 211.5 (limit 200), inside the loop state SRAM under its `A_BIST_MEN`, `A_CLK` and `A_MEN` pins. Which of those nets reaches them was not traced. Sign-off's own antenna check passes. Since that deck gives a diode no credit, the fix at hand is a buffer beside the SRAM pin, so that the pin's own net is short; it was not tried.

Thin margins, met but worth knowing: the flat timing check's fast skew bound is met by 0.002 to 0.004 ns (the partition clock chain is chosen on the flow's own extraction, whose estimate of that margin was 0.006 ns), and shift hold by 0.031 ns.

Noticed and left alone:
- An interrupt clear written in the last cycle of a sweep releases the score map that was just published (`doc/interface.rst` section 4.3.2). The RTL is frozen, so the document gives the firmware rule that avoids it, and no testbench run covers it yet.
- The grid electromigration check derates the kit's 105 C current limits to 125 C by Black's equation with assumed figures (0.9 eV, n = 2), since the kit gives none (`runs/own_checks.rst` section 9).
- `flow/chip/cts_tree.tcl` still inserts its buffers with its own OpenDB edits, of the same shape as `buffer_at_pin` in `flow/common/drivers.tcl` (the duplicates tool lists the pair). Folding the two would change the tree stage's inputs, and was not done.
- A design limit set by `set_max_transition` in an OpenROAD session could not be raised again by a second call (the tighter value stayed), so the 2.25 ns reading limit of `buffer_weak_drivers` holds for the rest of each ECO round.
- The route stage does not give the same result on every run of the same inputs at the same thread count: -0.353 ns of setup on two clean runs and -0.328 ns on a third, stopped one; the cause was not looked for. The ECO stage and sign-off gave the same figures on trial G and the clean run of `d3c2092`.
- After a partition clock chain is tried and taken out again, its feed net has no parasitics until the next extraction, so the ECO round's last margin figure reads a few picoseconds off the first.

## Release 2.0

Release 2.0 is made from the databases of the clean `make signoff` of commit `d3c2092`, and both levels in it are signed off. The release runs read those databases (`runs/chip_partition_clocks.rst` section 7):

| Level | Command | Verdict |
|---|---|---|
| `correlator` | `signoff run signoff/correlator.toml --release -j 4` | SIGNOFF PASS, 28 checks |
| `chip` | `signoff run signoff/chip.toml --release -j 8` | SIGNOFF PASS, 31 checks |

Release notes. The release holds the RTL, the testbench, the constraints by mode, the flow from synthesis to GDS with the ECO stage, the sign-off configurations and the hand-off documents (`doc/handoff.rst`, `doc/integration.rst`); `make handoff` writes the views. Its known limitation is the open item above: the kit's stricter antenna deck flags two gates at 211.5 inside the loop state SRAM. SRAM power and timing rest on the kit's Liberty models and are estimates. Release 1.0 was made from the clean run of commit `6bad7fb`, whose chip was not signed off (`runs/chip_clean_signoff.rst` section 5, `runs/release_correlator.rst`).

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
| `eco/` | RTL and test patches of the RESULT clear ECO, applied to a copy by `make eco-copy` |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Specification, interface, floorplan, integration, hand-off, design review |
| `runs/` | Run table (`runs.csv`), sign-off figures (`signoff.csv`), run records and pictures |
