# Lamego-TRIG

Lamego-TRIG is the filtered trigger path of a real-time oscilloscope acquisition ASIC. It takes sixteen 8-bit samples
every cycle of a 1.40625 GHz clock (22.5 GS/s), runs two first-order filters on every sample as a look-ahead recursion,
finds threshold crossings with hysteresis, interpolates each crossing to 1/64 of a sample, and reports time-stamped
events 29 cycles after the sample. It is hardened in ASAP7 as one top level, `lamego_trig`, that holds sixteen copies
of one hard macro, the lane tile `lane_tile`, in a row.

![The placed top level: sixteen lane tiles from lane 0 (left) to lane 15, the control region at the right end](runs/img/lamego_trig_place.png)

**The design is not signed off.** Both levels are built at full size from committed files; the tile runs through
detailed routing and the top through its clock tree. No full sign-off run has been made yet. The table gives each
target against the figure of the CI run on a clean checkout of commit 42dfc75 (the records in `runs/` give the history).

| Target | Specification | Measured | Record |
|---|---|---|---|
| Main clock at SS, setup | 711 ps, worst slack at least 0 | tile placed -19.2 ps, routed -53.7 ps; top placed -48.3 ps and after its tree -73.0 ps (through the tile views); flat row placed +1.4 ps, after the tree -55.4 ps | 03, 05, 07, 04, 06, 02 |
| Hold at FF | at least 0 | tile routed -17.6 ps; top after its tree +4.1 ps; flat row after the tree +4.6 ps | 05, 07, 06 |
| Clock insertion and skew | at most 650 ps and 120 ps to every flop | 572.6 ps and 62.4 ps at SS (385.8 and 43.6 at FF), from placement estimates | 06 |
| Tile clock pins, port registers | within 20 ps, within 30 ps of the mean | 1.4 ps, 27.7 ps at SS and 28.5 ps at FF | 06 |
| Sample-to-event latency | constant, at most 30 cycles | 29 on every event | testbench, workload run |
| Throughput | 16 samples a cycle | 16 | testbench, workload run |
| Tile size | about 19,000 cells (limit 57,000) | 20,032 synthesized, 25,365 routed | 01, 05 |
| Top's own logic | about 25,000 cells (limit 75,000) | 7,225 synthesized | 01 |
| Tile utilization | 62% | 61.3% placed, 62.9% routed | 03, 05 |
| Floorplan | about 5:1, channels at most 10 um | 747.1 x 140.9 um (5.3:1), channels 2.16 um | 04 |
| SLVT share | at most 35% of instances | tile 20.3% routed, whole row 21.6% placed | 05 |
| Hold buffers | under 7% of cell area | tile 3.3%, top 0.06% | 05, 06 |
| Static IR drop | 1.5% a level | not run | |
| Coverage | 90% of lines and branches | passed | sign-off function run |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 80% (16 of 20) | sign-off function run |

Open items and their causes stand in `signoff/pending`.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, testbench, coverage and mutants) at both levels, the flow
at full size at both levels as far as each goes, the early sign-off run on each placed level, the project's own checks
with their failing inputs, and the equivalence of each level's last netlist with the RTL. It takes about 25 minutes on
15 cores. Single steps:

| Command | What it does |
|---|---|
| `make lane_tile` | tile: synthesis, floorplan, placement, clock tree, routing, checks and picture under `build/lane_tile/` |
| `make lamego_trig` | top: tile views, synthesis, floorplan, placement, clock tree, checks, picture, flat timing and the insertion and skew check under `build/lamego_trig/` |
| `make checks` | four-state reset check, scan shift through every chain, SLVT share, hold buffer area, stage slack |
| `sh tb/run_bench.sh` | every testbench run in Verilator |
| `signoff run signoff/lane_tile.toml` | sign-off of a level (`--only GROUPS` while working) |

Stages are redone when the content of their inputs changes. Make `build/` a link to a folder with room (the flow
writes about 5 GB).

## What you need

- The sign-off command `signoff` (1.6 or later), which judges every level from `signoff/NAME.toml`.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with their versions and
  the step each runs.
- OpenROAD, Verilator 5, Python 3 and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | RTL, one module per file; `lamego_pkg.sv` holds `SOURCES` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | top-level testbench, its vectors and the project's check benches |
| `constraints/` | constraints by level and mode |
| `flow/` | Tcl flow library and the scripts of each level |
| `scripts/`, `checks.mk` | the project's own checks and pictures |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, pictures and sign-off excerpts |
| `tools/` | everything that names the installed tools |
