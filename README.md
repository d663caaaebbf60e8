# Calientra-ECM inline-ECC granule merge engine

`ecc_merge` keeps the inline SEC-DED code of eight x16 LPDDR5X channels up to date while the SoC writes to
them. It takes 256-bit writes from two NoC ports, sends every 32-byte granule to the partition of its
channel, and writes data and code to the channel controllers. A full granule is encoded and written at once.
A partial granule is held in its partition while the old contents are read back, corrected, filled with the
new bytes and encoded. Code updates are folded into 16 cached 64-byte code lines per channel, each written
back once for many neighbouring writes. The channel partition `ecc_channel` is hardened once and placed
eight times; channels 4 to 7 sit on a supply (VDD_SW) that the PMIC switches off.

The block is built in ASAP7 at 1.0 GHz. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the
notes for chip integration.

<img src="doc/images/ecc_merge.png" width="600" alt="Layout of ecc_merge: eight ecc_channel partitions in a row, VDD_SW over channels 4 to 7">

## Release 1.2

This is release 1.2, commit `c50a599`. It mends two functional faults that release 1.1 (commit `752e5e9`)
had at its ports: a park request written during a wake let writes to channels 4 to 7 through for one cycle,
and a register write launched just after a short core reset took effect while it was answered with an error.
Both are mended in the RTL (commit `94198eb`, the only change since the RTL freeze at `bbf75c9`) and tested
in `merge_tb`. Both levels were laid out again from the changed RTL. The partition's layout is that of 1.1
byte for byte. The top now repairs setup to 25 ps beyond the uncertainty, because the router's extraction
reads the top's long wires about a tenth lighter than sign-off's. [doc/release.rst](doc/release.rst) lists
the changes, and the runs are recorded in [runs/park_and_register_mends.rst](runs/park_and_register_mends.rst).
Releases 1.0 (`e081a94`) and 1.1 (`752e5e9`) stay buildable from their commits.

`make signoff SIGNOFF_FLAGS=--record` on a fresh clone of `c50a599` (the release run, `release_c50a599`, recorded
in [runs/release.rst](runs/release.rst) and `runs/signoff.csv`) took 142 minutes and gave:

- **Partition `ecc_channel`: SIGNOFF PASS**, 28 checks: timing in both modes at SS, TT and FF, clocks,
  electrical, power, IR, DRC, LVS, gate-level simulation, equivalence of the routed netlist, crossings,
  mutants and coverage.
- **Top `ecc_merge`: SIGNOFF PASS**, 29 checks: timing in all three modes at SS, TT and FF, clocks,
  electrical, IR on VDD_AO, VDD_SW and VSS, power, DRC, LVS, routing, gate-level simulation, equivalence,
  rtl, crossings, mutants, coverage, sdc and levels.
- **Release bars**: `signoff run --release` in the same clone then gave SIGNOFF PASS at both levels (29 and 30
  checks, with every recorded figure compared: 21 of 21 and 23 of 23).
- **Own checks** of the routed chip: every one passes, and each fails as it must on its bad input: scan
  shift through all 458 chains, flat timing in func, func_sw_off and shift (one session a corner), four-state
  isolation and reset on the routed netlists, test mode, idle power, IR at 1.25 times peak load, SLVT share,
  placed utilization and channel widths.
- **Open**: nothing in [signoff/pending](signoff/pending). The top's own leakage (0.0618 mW) is 0.0002 mW over
  release 1.0's, because its power recovery is still taken back whole, and the top has 4,898 hold cells against
  3,525 in 1.1 and an SLVT share of 10.1% against 5.8%. The release note lists the known limitations.

The testbench at commits after `c50a599` adds two phases to the register port's reset sweep and a check of
the draining state (commit `9bc2bdd`); the release run ran the testbench of `c50a599`. The other commits after
it hold records and documents only.

### Before and after

Every figure comes from the sign-off reports and routed layouts of `release_e081a94`, `release_752e5e9` and
`release_c50a599`. The chip counts eight partitions and the top; the partition is the same layout in the last two.

| figure | level | release 1.0 | release 1.1 (`752e5e9`) | release 1.2 (`c50a599`) |
|---|---|---|---|---|
| Hold buffers (count, area) | partition | 5,502, 434.4 um2 | 1,229, 99.8 um2 | 1,229, 99.8 um2 |
| | top | 15,209, 1,268.5 um2 | 3,525, 276.5 um2 | 4,898, 378.0 um2 |
| | chip | 59,225, 4,743.7 um2 | 13,357, 1,074.9 um2 | 14,730, 1,176.4 um2 |
| Routed cells | partition | 46,044 | 41,769 | 41,769 |
| | top | 51,979 | 39,558 | 41,882 |
| | chip | 420,331 | 373,710 | 376,034 |
| Standard-cell area | partition | 7,959.4 um2 | 7,618.0 um2 | 7,618.0 um2 |
| | top | 6,263.3 um2 | 5,143.1 um2 | 5,349.7 um2 |
| | chip | 69,938.8 um2 | 66,086.8 um2 | 66,293.4 um2 |
| Partition utilization, routed (placed) | partition | 60.2% (54.6%) | 57.7% (54.6%) | 57.7% (54.6%) |
| Leakage at TT | partition | 0.822 mW | 0.810 mW | 0.810 mW |
| | top's own cells | 0.0616 mW | 0.0488 mW | 0.0618 mW |
| | chip | 6.638 mW | 6.525 mW | 6.538 mW |
| Idle standard-cell power over full load | chip | 10.48% (10.56 of 100.75 mW) | 9.98% (9.64 of 96.56 mW) | 9.71% (9.47 of 97.55 mW) |
| Power at peak load (estimate) | partition | 62.65 mW | 62.14 mW | 62.14 mW |
| | block | 521.35 mW | 514.48 mW | 515.46 mW |
| Partitions inside their clock window (tree stage) | top | 3 of 8 | 8 of 8 | 8 of 8 |
| Top setup slack, sign-off and flat | top | see release 1.0 | +4.6 ps, +0.6 ps | +7.3 ps, +10.3 ps |

## Targets and results

Every figure comes from the release run of `c50a599` unless its row names another run.

| target | limit | measured | run |
|---|---|---|---|
| Setup, partition, SS, 5% OCV, 30 ps | >= 0 | +13.9 ps, TNS 0 | sign-off, partition |
| Hold, partition, SS, TT and FF, 8 ps | >= 0 | +7.1 ps at FF, +13.8 ps at TT, +20.4 ps at SS | sign-off, partition |
| Setup and hold, top (partitions by their views), three modes | >= 0 | +7.3 ps at SS, +9.7 ps at FF | sign-off, top |
| Flat timing, top with routed partitions | >= 0 | func +10.3 ps setup at SS, +8.3 ps hold at FF; func_sw_off the same; shift +222.6 ps setup and +28.6 ps hold at SS, +8.3 ps hold at FF (10 ns) | `make check-flat-timing` |
| Slew, top | <= 320 ps | 211.5 ps worst | sign-off, top |
| Clock slew at register pins, top | <= 60 ps at TT | 47.8 ps | sign-off clocks, top |
| Port registers from the mean clock arrival, top | <= 50 ps | 19.2 ps at SS, 16.3 ps at TT, 16.7 ps at FF | sign-off clocks, top |
| DRC, both levels | none judged | 0 (top: 337 of 1,682 windows) | sign-off |
| Partial-write throughput, 64 entries, 100-cycle round trip | >= 0.64 | 0.640 partition, 0.640 top (0.627 and 0.626 at 95 cycles) | benches in sign-off |
| Full-granule write latency | <= 11 cycles | 8 cycles | `merge_tb +test=latency` |
| Scattered-address and full-stream rates (stated) | 0.16, 0.89 | 0.1395, 0.8883 | `channel_tb +test=scatter` |
| Hold buffers, chip | <= 30,000 | 14,730 | routed databases, `scripts/hold_cells.tcl` |
| SLVT share | <= 32% | 5.2% of 376,034 cells (top 10.1%, partition 4.6%) | `make check-targets` |
| Utilization, partition (placed, before the tree and hold repair) | 54 +- 1% | 54.6% placed, 57.7% routed | `make check-targets` |
| Outline goals | <= 15,000 um2, <= 166,000 um2 | 14,928 um2, 164,780 um2 | sign-off goals |
| Channels between partitions | <= 12 um | 9.936 um | `make check-targets` |
| Scan chains | <= 250 flops, one clock | 458 chains, 104,825 flops, all shift | `make check-scan-shift-top` |
| Static IR at peak load, partition | <= 0.4% | 0.317% VDD, 0.296% VSS | sign-off, partition |
| Static IR at peak load, top (bumps to partition pins) | <= 2.0% | 1.66% VDD_AO, 1.93% VDD_SW, 1.85% VSS | sign-off, top |
| Static IR at 1.25 x peak, VDD_AO, VDD_SW, VSS | <= 3% | 2.47%, 2.81%, 2.68% (both levels' drops added) | `make check-targets` |
| Idle standard-cell power | <= 15% of full load | 9.71% (9.47 of 97.55 mW, TT) | `make check-idle-power` |
| Power at peak load (estimate) | (stated) | 62.1 mW a partition (45.2 mW of it register files); 515.5 mW the block | sign-off power |
| No unknown past the clamps, four-state | none | none, RTL and routed netlists | `make check-isolation` |
| Mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| Mutants, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| Coverage, partition and top | 90% lines and branches | partition 100%, 100%; top 99.2%, 98.3% | sign-off coverage |

**RTL freeze.** The RTL was frozen at commit `bbf75c9` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)) and has
changed since only by the mends of commit `94198eb` and a comment in the register port (`ac4c4d9`), after which
the top's synthesized netlist is byte for byte that of release 1.2 (run `synth_ac4c4d9`). The partition die is 61.776 x 241.650 um (14,928 um2
against the outline goal of 15,000) and the top die 574.128 x 287.010 um (164,780 um2 against 166,000), with
eight partitions in a row and 9.936 um channels.

Sizes: the partition has 35,622 synthesized cells and 12,383 flops at `TRACKER_ENTRIES` = 64 and routes at
41,769 cells, 1,229 of them hold cells. The top has 23,968 synthesized cells of its own and routes at 41,882
cells, 4,898 of them hold cells. All register-file timing and power figures rest on the kit's typical-only
fake register-file Liberty and are estimates; the register files count their Liberty power plus 2 mW each.
The closure that led to release 1.0 is recorded in [runs/closure.rst](runs/closure.rst).

<img src="doc/images/ecc_channel.png" width="120" alt="Layout of the ecc_channel partition">

## Building and testing

The test command, which CI runs on a clean checkout, is

    make test

It runs the sign-off command's lock, design, bench and mutant checks at both levels, takes the partition
through synthesis and placement and holds it to the floorplan and scan targets, proves the netlist equal to
the RTL, runs the early sign-off check of both levels, and runs the own four-state isolation, reset,
test-mode and scan shift checks with their bad inputs. Other targets:

| target | what it does |
|---|---|
| `make bench` | both testbenches, every run |
| `make model` | the protocol models (needs the Debian package `rumur`; outside CI) |
| `make synth-channel`, `make synth-merge` | synthesis of each level |
| `make gds-channel`, `make views-channel` | the partition to GDS, and its timing view at each corner |
| `make gds-merge` | the top to GDS, with the partition's GDS merged in |
| `make handoff` | hand-off views of both levels into `build/handoff/`, from the final folders without rebuilding them; `make check-scan-shift-top` reads the top's scan chain table from there |
| `make signoff` | both levels to GDS, both sign-off runs, hand-off views and every own check, with a table of verdicts |
| `make check-scan-shift-top`, `make check-flat-timing`, `make check-idle-power`, `make check-targets` | own checks of the routed chip |
| `make report-port-offsets` | arrivals that the routed top gives the partitions' ports, behind the partition's hold budgets |
| `make check-faults`, `make check-fault-targets` | the own checks' planted faults, each of which must fail |

Sign-off: `make signoff` builds both levels to GDS and the partition's views, runs `signoff run` on the
partition and then the top, builds the hand-off views, runs every own check of the routed chip with its bad
input (scan shift through all chains, flat timing in the three modes, four-state isolation and reset on the
routed netlists, test mode, idle power, and IR at 1.25 times peak load, SLVT share, utilization and channel
widths), and prints one table of verdicts into `build/signoff/verdicts.txt`. It fails if any step fails; only
SIGNOFF PASS counts for a sign-off step. On this machine it takes 84 to 134 minutes from a clean clone.
`SIGNOFF_FLAGS=--record` records both levels' figures. A release then gives each level
`signoff run signoff/LEVEL.toml --release` in the same clone, which compares the figures with that record.

The project needs the installed sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS
counts), the ASAP7 platform of the installed flow (`$FLOW_HOME/platforms/asap7`), Python 3, and the
synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists with
their versions. `build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the register-file models |
| `tb/` | testbenches (`channel_tb`, `merge_tb`), own-check benches and kit-cell models for own simulations |
| `model/` | Python reference model, case generator, Murphi protocol models |
| `tests/` | unit test of the code's reference; `tests/cases/` cases and bad inputs of the own checks |
| `constraints/` | SDC by level and mode, UPF |
| `flow/` | layout scripts by level and stage |
| `scripts/` | own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
| `doc/` | specification, interface, design review, integration notes, protocol models |
