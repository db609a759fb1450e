# NANYUKI-HDG

NANYUKI-HDG is a dual-antenna GPS L1 heading baseband for single-board GNSS compasses, built as a full IHP SG13G2 chip with a 48-pad ring and a 102.3 MHz core clock. Two front-ends deliver 2-bit I/Q samples at 25.575 MS/s on a sample clock that the chip forwards. Eight channels, served by two time-multiplexed correlator partitions, track one satellite each on both antennas. Host firmware closes the master code and carrier loops over SPI, an on-chip second-order loop tracks each channel's carrier phase difference between the antennas, and at each measurement epoch an ambiguity engine scores 1,024 heading bins over seven double differences and reports the best bin with its integer cycles. Seven SRAM macros hold the heading table, two score banks, the dump rings and the loop state, and one March C- controller tests them all.

![Routed chip](runs/chip_route.png)

*Routed chip with the passage in the middle of the middle SRAM row (run record `runs/chip_route_passage.rst`): SRAMs in blue, the two correlator partitions in green, top-level cells coloured by unit (slave loop red, ambiguity engine blue, dump store violet, register file orange, SPI pink), fill cells left out.*

## Status

The design is **not signed off**. The correlator partition gives **SIGNOFF PASS**, also with the release bars (`signoff run signoff/correlator.toml --release`). The chip gives SIGNOFF FAIL on slack, electrical and clocks, with each miss in `signoff/pending`, and the project's flat timing check fails with the same setup miss. The chip's figures below come from the routed chip built by `make` with the scripts of commit `8f5cfff` (run record `runs/chip_route_passage.rst`, sign-off report `build/signoff/chip/report.json` of that build); the partition's from its database built with the scripts of commit `b0cff83` (`runs/signoff.csv`). Later commits change documents, and the scripts for the next clock tree run as their messages say. The RTL is frozen at commit `1d371e9` (`runs/rtl_freeze.rst`), with `NUM_CHANNELS = 8`.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 9.775 ns, WNS >= 0 | partition +2.536 ns; chip -0.267 ns on 8 of 8,452 endpoints (slave loop to offset registers), from -4.880 ns on 87 before the floorplan change; flat timing agrees | sign-off of both levels, `make check-flat-timing` |
| Hold, every mode and corner | >= 0 | partition +0.036 ns (shift, fast); chip passes in every mode at slow, typical and fast (-1.482 ns on 212 endpoints before) | sign-off |
| Recovery and removal | >= 0 | chip removal -0.112 ns at the reset synchronizer's two clear pins in shift mode; the `spi_cs_n` removal at the MISO register passes | sign-off |
| Port budgets (FE 18/2 ns, SPI 22 and 20 ns, others 2 ns, shift 10 ns) | met | met on every port, `scan_out`, `bist_pass`, `bist_fail` and `spi_miso` included | sign-off |
| Clock pin slew at typical, port register skew | 150 ps, 0.5 ns | slew met (the divider register now has its own buffer); port skew 0.945 ns, because the output launch registers stand 0.95 ns before the mean once extracted | sign-off `clocks` |
| Partition registers against the top's | within the port budgets | 0.06 and 0.08 ns before the top's mean at slow, against 0.44 to 0.74 ns after it at the first sign-off | `make check-flat-timing` |
| Utilization | 56% | 56.60% (standard cells of both levels and the SRAMs over the 1,900 um core) | `make check-utilization` |
| Die | 6.76 mm2 goal | 2,600 x 2,600 um, core 1,899.84 x 1,897.56 um | sign-off `goals`, `doc/plan.rst` section 9 |
| Offset latency, uncontended | <= 10 cycles | 8 | bench `+test=workload` (sign-off) |
| Best bin after the epoch, beyond (channels - 1) x 1,024 | <= 700 cycles | 21 | bench `+test=workload` (sign-off) |
| Sweep cycles per double difference | 1,024 | 1,024 | bench `+test=workload` (sign-off) |
| MBIST of all seven macros | <= 15,000 cycles | 10,246 | bench `+test=mbist` (sign-off) |
| Four scan chains within 5% | 5% | 1,985 to 1,988 flops, 0.15% apart; shift simulation passes through all four on the routed netlists | `make check-scan-balance`, `make scan-shift` |
| Static IR drop | 1% partition, 2% top, 3% per rail | partition 0.07% VDD and 0.08% VSS; top 0.40% VDD and 0.37% VSS fed from the ten core supply pads (0.933% and 0.819% before) | sign-off, `make check-ir-share` |
| Grid DC electromigration at 125 C | within the kit's limits | every grid segment of both levels within the derated limits; highest use 35.6% (chip VDD Metal1) | `make check-em` |
| Power, workload at the typical corner | recorded | about 70.7 mW: 32.07 mW in the top's instances (sum of the power step's instance table) and 2 x 19.31 mW for the partitions from their own run; 70.66 mW before the floorplan change. SRAM power is an estimate from the kit's Liberty | sign-off |
| Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | as stated | chip signals on Metal2 to Metal5 (Metal1 for pin access), clocks on Metal4 and Metal5, ports on the pads' Metal5 pins | sign-off `routing` |
| DRC, LVS, antennas | clean | partition: DRC (with density), LVS and antenna pass in its release run. Chip: router 0 violations, sign-off antenna check passes, LVS passed on the first middle-passage route; the DRC and LVS of the second route's sign-off had not finished when these figures were taken. The stricter antenna deck flags four SRAM input gates at ratios of 204 to 236 (limit 200) | sign-off, `make chip-antenna-strict` |
| Seal ring and fill at the chip | present, density met | seal ring and tiled fill; density in the chip's DRC | `make chip-gds`, sign-off |
| Mutants | 85% of 30, 70% of 20 | chip 28/30 and 19/20; partition 29/30 and 16/20 | sign-off |
| Coverage | 90% lines and branches | 98.7% lines, 97.1% branches (chip); 99.5% and 98.7% (partition) | sign-off, in CI |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL (frozen), the reference model, the chip testbench (eleven runs, all passing on RTL and on both levels' netlists), coverage and mutants at both levels, the partition from RTL to GDS with SIGNOFF PASS and a passing release run, and on the chip: the floorplan with the middle passage, the pad ring with ports on the pads' Metal5 pins, the clock tree with both partitions balanced to the top's registers, hold in every mode at every corner, routing, the scripted ECO stage, GDS with seal ring and fill, LVS, the hand-off documents and the project's checks for utilization, scan balance, scan shift and four-state reset.

Open, each in `signoff/pending` with its figure:
- Setup on the chip: -0.267 ns on 8 endpoints, slave loop paths into the offset registers. The ECO met them at its own extraction (+0.080 ns) but routed every net again afterwards.
- Removal in shift mode at the reset synchronizer's two clear pins (-0.112 ns). The ECO's shift round repaired it, and the functional round after it undid the repair. A removal repair in the shift tree stage waits for the next clock tree run.
- Slew and load on 25 and 20 pins at slow, the SRAM BIST address slew at typical and one SRAM read data load at fast, all on wires that the last ECO round routed again after its repair.
- Port register skew: the six output launch registers were moved to 0.4 ns before the mean at placement estimates and stand 0.95 ns before it once extracted, against 0.5 ns allowed. Their target must be set after routing.
- Flat timing fails with the setup and removal misses above and with one of those early registers capturing from the second partition.
- The clean `make signoff` from an empty build folder has not been run; the figures come from stage-by-stage builds of the same scripts.

Noticed and left alone:
- An interrupt clear written in the last cycle of a sweep releases the score map that was just published (`doc/interface.rst` section 4.3.2). The RTL is frozen, so the document gives the firmware rule that avoids it, and no testbench run covers it yet.
- The grid electromigration check derates the kit's 105 C current limits to 125 C by Black's equation with assumed figures (0.9 eV, n = 2), since the kit gives none (`runs/own_checks.rst` section 9).
- The partition's database was built before the later changes to the route stage's reporting and the final stage's supply ties, which do not change its layout; it was not rebuilt to confirm that.

## Release 1.0

Release 1.0 has not been made. The partition's release run (`signoff run signoff/correlator.toml --release -j 6`) gives SIGNOFF PASS with 28 checks passed on its database built with the scripts of commit `b0cff83` (`runs/release_correlator.rst`). The chip still has the misses listed above, and the port skew and removal misses have had one attempt each, so the chip's release run was not made and no release is declared.

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only `SIGNOFF PASS` is signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, `jq`, and the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

## Test command

    bash .ci/run

It installs the Debian packages it uses, then runs `make ci` (`scripts/ci.sh`): the reference vectors against the committed ones, the unit testbenches, the four-state reset check, `signoff run signoff/chip.toml --only lock,design,bench,coverage,mutants`, the correlator through placement with its checks and early sign-off, and the chip's synthesis with its early sign-off (on the partition's stand-in views). It ends with a line `N passed, M failed`.

## Building

`make LEVEL=correlator final` or `make LEVEL=chip final` builds a level to its final database and GDS in `build/LEVEL/`, one database per stage (synth, floorplan, pdn, place, cts, route, eco on the chip, final), and redoes a stage only when the content of its inputs changes. The chip reads the partition's views from `build/correlator/`, so the partition is built first. `make chip-gds` adds the seal ring and fill, `make chip-antenna-strict` runs the kit's antenna deck without diode credit, and `make handoff-docs` regenerates the pinout and scan chain tables of `doc/handoff.rst` from the routed chip and checks the pinout against the GDS.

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
