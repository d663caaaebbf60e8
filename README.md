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

![ecc_merge](doc/images/ecc_merge.png)

![ecc_channel](doc/images/ecc_channel.png)

## Status

Second milestone: both levels reach GDS and have had whole sign-off runs, and the RTL is frozen.

- **Partition `ecc_channel`: SIGNOFF PASS** (whole run, recorded in `runs/signoff.csv`). Every check
  passes: timing in both modes at SS and FF, clocks, electrical, power, IR, DRC, LVS, gate-level
  simulation, equivalence of the routed netlist, crossings, mutants and coverage.
- **Top `ecc_merge`: SIGNOFF FAIL** (whole run `merge_whole3`, recorded). 26 checks pass: timing in all
  three modes, clocks, IR on VDD_AO, VDD_SW and VSS, power, LVS, routing, gate-level simulation,
  equivalence, rtl, crossings, coverage and levels. Failing: `drc` (4,474 M4.W.3 markers on the vias under
  the register files' straps, whose M4 pins the merged GDS does not carry) and `electrical` (three pins over
  the slew limit). Open: `mutants` (25 of 30, needs 26).
- Own checks: scan shift through all 458 chains of the routed chip (passes), four-state isolation and reset
  (pass), idle power ratio (passes), IR at 1.25 times the load, SLVT share and channel widths (pass), flat
  timing (fails on the top's port paths only) and partition utilization (a miss).
- Open items, each with its figure or reason, are listed in [signoff/pending](signoff/pending).

**RTL freeze.** The RTL is frozen at commit `bbf75c9` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The routed partition
die is 61.776 x 241.650 um with 7,213.8 um2 of placed standard cells (54.6% of the core less its register
files), and the top die is 574.128 x 287.010 um with eight partitions in a row and 9.936 um channels. The
outline is fixed from these.

The figures below come from the sources of commit `f7ed660`: the top's layout was built from them, its
sign-off run `merge_whole3` ran on `32b7700` with that layout, and the partition's run `ch_record5` on
`f915176`, whose partition files are the same. The runs named in the last column are recorded in
[runs/](runs/), with sign-off excerpts in [runs/signoff_top.rst](runs/signoff_top.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Setup, partition, SS, 5% OCV, 30 ps | >= 0 | +37.5 ps (func), TNS 0 | sign-off, partition (`ch_record5`) |
| Hold, partition, SS and FF, 8 ps | >= 0 | +1.7 ps at FF, +5.6 ps at SS | sign-off, partition (`ch_record5`) |
| Setup and hold, top (partitions by their views) | >= 0 | +12.0 ps, +12.8 ps | sign-off, top (`merge_whole3`) |
| Flat timing, top with routed partitions | >= 0 | setup -32.1 ps on 218 top port paths (open); hold +10.1 ps; boundary paths +10.6 ps | `make check-flat-timing` |
| Partial-write throughput, 64 entries, 100-cycle round trip | >= 0.64 | 0.640 partition, 0.640 top (0.627 and 0.626 at 95 cycles) | `channel_tb +test=workload`, `merge_tb +test=throughput` |
| Full-granule write latency | <= 11 cycles | 8 cycles | `merge_tb +test=latency` |
| Scattered-address and full-stream rates (stated) | 0.16, 0.89 | 0.1395, 0.8883 | `channel_tb +test=scatter` |
| SLVT share | <= 32% | 7.5% of 423,810 cells | `make check-targets` |
| Utilization, partition | 54% | 54.6% placed, 60.6% routed (open) | `make check-targets` |
| Channels between partitions | <= 12 um | 9.936 um | `make check-targets` |
| Scan chains | <= 250 flops, one clock | 458 chains, 104,825 flops, all shift | `make check-scan-shift-top` |
| Static IR at peak load, partition | <= 0.4% | 0.394% VDD, 0.354% VSS | sign-off, partition (`ch_record5`) |
| Static IR at peak load, top (bumps to partition pins) | <= 2.0% | 1.68% VDD_AO, 1.95% VDD_SW, 1.87% VSS | sign-off, top (`merge_whole3`) |
| Static IR at 1.25 x peak, VDD_AO, VDD_SW, VSS | <= 3% | 2.59%, 2.93%, 2.78% (both levels' drops added) | `make check-targets` |
| Idle standard-cell power | <= 15% of full load | 10.61% (10.81 of 101.85 mW, TT) | `make check-idle-power` |
| Power at peak load (estimate) | (stated) | 62.8 mW a partition (45.2 mW of it register files); 523.4 mW the block | sign-off power |
| No unknown past the clamps, four-state | none | none, RTL and netlist | `make check-isolation` |
| Mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| Mutants, top | 26 of 30, 14 of 20 | 25 of 30 (open), 16 of 20 | sign-off mutants (`merge_whole3`) |
| Coverage, partition and top | 90% lines and branches | pass; top 99.2% lines, 98.3% branches | sign-off coverage |

Sizes: the partition has 35,622 synthesized cells and 12,383 flops at `TRACKER_ENTRIES` = 64 and routes at
46,532 cells, about 5,800 of them hold buffers. The top has 23,184 synthesized cells of its own and routes
at 51,554 cells, of which about 12,000 are hold buffers; the whole chip has 423,810 cells without fill. All register-file timing and power
figures rest on the kit's typical-only fake register-file Liberty and are estimates; the register files
count their Liberty power plus 2 mW each.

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
| `make check-scan-shift-top`, `make check-flat-timing`, `make check-idle-power`, `make check-targets` | own checks of the routed chip |
| `make check-faults`, `make check-fault-targets` | the own checks' planted faults, each of which must fail |

Sign-off: `signoff run signoff/ecc_channel.toml` first, then `signoff run signoff/ecc_merge.toml`, each after
`make gds-merge` has built both levels. A whole top run takes about 40 minutes and 25 GB.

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
