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

![ecc_channel](doc/images/ecc_channel.png)

## Status

This is the first milestone: the whole design exists at full size, both testbenches pass, and the
channel partition is laid out through GDS on its derived floorplan. **It is not signed off.** No whole
sign-off run has been made at either level yet, and the top level stands at its floorplan.

- Partition `ecc_channel`: RTL, testbench, mutants and coverage pass the sign-off command's function
  checks. The routed layout passes its timing, placement, macro, grid, routing, DRC and LVS groups
  (run with `--only`). Power, IR, gate-level simulation and equivalence of the routed netlist are not run.
- Top `ecc_merge`: RTL and testbench pass lock, design and bench, and its mutants are open (23 of 30
  caught); the early check of its constraints passes on the synthesized netlist. It has a floorplan with the eight partitions, the VDD_SW region and the bump
  pattern, but no placement, power grid, tree or routing.
- Open items, each with its figure or reason, are listed in [signoff/pending](signoff/pending).

The figures below come from the sources of commit `8cde739` (the RTL is that of commit 559d477) and the
runs named in the last column, which are recorded in [runs/](runs/). The top's mutant figure comes from the
bench of commit `2c29d19`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Setup, partition, SS 0.63 V 100 C, 5% OCV, 30 ps | >= 0 | +32.2 ps (func), TNS 0 | sign-off timing, routed partition |
| Hold, partition, SS and FF, 8 ps | >= 0 | +10.0 ps at FF, +31.0 ps at SS | sign-off timing, routed partition |
| Setup and hold, top and flat | >= 0 | not run: the top is not placed | |
| Partial-write throughput, 64 entries, 100-cycle round trip | >= 0.64 | 0.640 partition, 0.640 top (0.627 and 0.626 with the plan's first 95-cycle memory latency) | `channel_tb +test=workload`, `merge_tb +test=throughput` |
| Full-granule write latency | <= 11 cycles | 8 cycles | `merge_tb +test=latency` |
| Scattered-address and full-stream rates (stated) | 0.16, 0.89 | 0.1395, 0.8883 | `channel_tb +test=scatter` |
| Address match and hit select | one cycle | one cycle (P1) | by construction, `channel_tb +test=hazards` |
| SLVT share | <= 32% | 5.9% partition | routed partition |
| Utilization, partition | 54% | 54.6% placed, 61.2% routed (hold buffers) | trial placement, partition route |
| Channels between partitions | <= 12 um | 9.936 um | top floorplan |
| Scan chains | <= 250 flops, one instance, supply, clock | 54 chains of 229 to 230 in the partition, all shift | `make check-floorplan`, `make check-scan-shift` |
| Static IR at 1.25 x peak, VDD_AO, VDD_SW, VSS | <= 3% | not measured | |
| Idle standard-cell power | <= 15% of full load | not measured | |
| Port budgets, NoC 450 ps, channel 500 ps, register 40% | met | partition budgets met at sign-off; top not run | |
| No unknown past the clamps, four-state | none | none, RTL and netlist | `make check-isolation` |
| Mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| Mutants, top | 26 of 30, 14 of 20 | 23 of 30 (open), 15 of 20 | sign-off mutants |
| Coverage, partition | 90% lines and branches | 596 of 596 lines, 229 of 229 branches | sign-off coverage |

Sizes from trial synthesis: the partition has 35,628 cells and 12,383 flops at `TRACKER_ENTRIES` = 64
(planned 25,000), and routes at 47,491 cells, about 6,300 of them hold buffers; the top has about 24,200 cells of its
own before port buffers (planned 14,000). All SRAM timing and power figures rest on the register files'
typical-only Liberty and are estimates.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make test

It runs the sign-off command's lock, design, bench and mutant checks at both levels, takes the partition
through synthesis and placement and holds it to the floorplan and scan targets, proves the netlist equal to
the RTL, runs the early sign-off check of both levels, and runs the own four-state isolation, reset,
test-mode and scan shift checks with their bad inputs. It took 18 minutes on 15 cores from a clean clone. Other targets:

| target | what it does |
|---|---|
| `make bench` | both testbenches, every run |
| `make model` | the protocol models (needs the Debian package `rumur`; outside CI) |
| `make synth-channel`, `make synth-merge` | synthesis of each level |
| `make place-channel`, `make floorplan-merge` | partition placement, top floorplan |
| `make signoff` | every level to GDS, then the sign-off command and the own checks |

The project needs the installed sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS
counts), the ASAP7 platform of the installed flow (`$FLOW_HOME/platforms/asap7`), Python 3, and the
synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists with
their versions. `build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the register-file models |
| `tb/` | testbenches (`channel_tb`, `merge_tb`) and kit-cell models for own simulations |
| `model/` | Python reference model, case generator, Murphi protocol models |
| `tests/` | unit test of the code's reference; `tests/cases/` generated cases |
| `constraints/` | SDC by level and mode, UPF |
| `flow/` | layout scripts by level and stage |
| `scripts/` | own checks in Python |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
| `doc/` | specification, interface, design review, integration notes, protocol models |
