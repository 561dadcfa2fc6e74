# Kura-EMT

Kura-EMT is the ECC-protected exact-match flow table of one port group of a switch ASIC: a four-way cuckoo hash table
of 8,192 entries and an eight-entry stash that answers one lookup per cycle at 1.2 GHz with a fixed latency of 10
cycles, and corrects single-bit SRAM errors inline. It is built in ASAP7 as a hierarchy: four copies of the bank
partition `kura_bank` (one way each, eight `fakeram_256x128`) under the top `kura_emt`, which holds the hashes, the
stash, the insert and cuckoo-move engine, the scrubber, the error log, the aging memory and the update queue (three
1R1W register files), 35 SRAMs in all.

<img src="runs/kura_bank_final.png" width="150" alt="routed kura_bank">

The routed bank partition (run bank-L): each slot's select, correction and compare logic sits in the channel between
its face-to-face pair of SRAMs.

## Status

The design is not signed off. The bank partition passes its whole sign-off run (run bank-L), and the top is not yet
routed: its detailed route does not converge on the present placement.

- RTL freeze is declared at commit 5d0f597, the last change to `rtl/`, which added the cases of the second review of
  the plan (design review R17 to R19) and the eighth core scan chain (R15). From here on a change to `rtl/` needs a
  reason from a report, a review row or a failing test, and is recorded as an engineering change.
- `kura_bank` passes every check of its whole sign-off run (run bank-L, flow at 2c60336, rebuilt from an empty build
  folder on a replaced machine), and the run with `--record` wrote its row of `runs/signoff.csv`. Its hold was closed
  by a scripted engineering change stage on the routed database (`6_3_eco`) and a threshold voltage swap stage
  (`6_4_swap`) after it, which also moves the drivers of nets over the transition limit to SLVT. The earlier sign-off
  of run bank-K (flow at fdef9d5) was made on the replaced machine, whose tools placed the same flow differently.
- `kura_emt` was built again from synthesis on the bank-L views (run top-H, flow at b76f75b): scan (eight core chains
  of 754 to 756 flops and one of 58 on cfg_clk; the stitched netlist shifts all 25 chains), its own clock tree (design
  review R10), and a global route with no overflow that ends at -51.0 ps of setup at SS, +9.8 ps of hold at FF and 48
  slew violations. Its detailed route did not converge (32,984 violations after the first iteration, 17,736 after the
  second, 18,336 after the third) and was stopped. The cause found: the engine's corner of the south strip is packed
  to 92 to 96% cell area, and four in five of the top's hold buffers feed scan inputs where a chain crosses from one
  clock gate's branch to another's (90 ps apart at FF in the worst case read). The top therefore has no routed
  database, GDS, whole sign-off run, flat timing on routed data or IR sum yet. `runs/top_back_end.rst` has the records
  and the next steps.
- Revision B has not been started. Its margin is chosen in the specification (Revision B margin).

| Target (requirements) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Lookups per cycle (workload) | at least 1.0 | 1.0 | sign-off bench, bce164d |
| Lookup latency | at most 12 cycles | 10 | sign-off bench, bce164d |
| Bank setup at SS, routed | 0 | +1.75 ps | bank-L, 2c60336 |
| Bank hold at SS, TT, FF, routed | 0 | +21.4, +11.5, +4.6 ps | bank-L, 2c60336 |
| Bank port register skew | 41.65 ps (5%) | 20.8 ps (sign-off); own script 22.5 ps SS, 19.1 ps FF | bank-L, 2c60336 |
| Bank static IR drop | 1.0% | 0.460% (VDD), 0.356% (VSS) | bank-L, 2c60336 |
| Bank DRC, LVS, routing, antennas | clean | clean | bank-L, 2c60336 |
| Bank SLVT share | at most 32% | 18.2% | target check, bank-L |
| Bank hold buffers | under 10% of cell area | 8.81% | target check, bank-L |
| Bank starting utilization | 52% | 52.0% | target check, bank-L |
| Bank whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and 27 with `--record`, which wrote its row | bank-L, 2c60336 |
| Channels between banks | at most 12 um | 10.4 um | top-A, 3d48146 |
| Top setup at SS after the clock tree | 0 at sign-off | 0.0 ps (placement wires) | top-H, b76f75b |
| Top setup at SS at global route | 0 at sign-off | -51.0 ps at the end of the stage (-12.1 ps after the first repair) | top-H, b76f75b |
| Top hold at FF at global route | 0 at sign-off | +9.8 ps | top-H, b76f75b |
| Top detailed route | no violations | not converging: 17,736 after the second iteration, 18,336 after the third; stopped, open | top-H, b76f75b |
| Top port register skew | 41.65 ps (5%) | 35.5 ps SS, 45.1 ps FF (placement wires), open | top-H, b76f75b |
| Top scan chains | about 800 flops | 754 to 756 (8 core chains), 58 (cfg_clk) | top-H, b76f75b |
| Coverage, lines and branches | 90% | 99.6%, 99.1% (top); 100% (bank) | sign-off coverage, ad49c30 and bbba9fb |
| Mutants | 26 of 30, 14 of 20 control | 28, 17 (top); 29, 17 (bank) | sign-off mutants, ad49c30 and bbba9fb |
| Placed cells, SRAMs | about 112,000, 35 | 88,024 at placement (35,148 in the top, 4 x 13,219 in the banks), 35; 50,531 in the top at global route with 4 x 17,339 in the routed banks | target check, top-H and bank-L |
| Top hold, transition, IR drop, DRC, LVS | see `signoff/*.limits.toml` | not run yet | |

Bank figures are from the whole sign-off run unless the table names the project's own check. Top figures use placement
or global-route parasitics, as each row says. Every timing figure rests on the kit's typical-only SRAM views. The
records behind each figure are in `runs/`. `signoff/pending` lists what is open and judged.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design and bench checks on both levels, the bank's flow through placement with
its floorplan check, the early constraint runs of both levels, and the four-state simulation, and prints a count of
passed and failed steps. Other targets:

| Target | What it does |
| --- | --- |
| `make bank-place`, `make top-place` | Synthesis, floorplan, power grid and placement of one level into `build/<level>/` |
| `make model` | The Murphi ordering models (outside CI; needs the Debian package rumur) |
| `make xcheck` | Four-state simulation under Icarus: no control output unknown after reset |
| `make signoff-fast` | The sign-off command's lock, design and bench checks of both levels |
| `make signoff` | Both levels from RTL to GDS, the sign-off command on each, then the own checks (targets, scan, port skew, flat timing, shift and four-state simulations); `RECORD=1` adds `--record` |
| `make check-scan` | Floorplan and scan check on the stitched databases of both levels |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` at every
level signs the design off. It also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies.

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `kura_hash_pkg.sv` is generated by `scripts/gen_hash_pkg.py` |
| `sim/` | Simulation models of the SRAM macros, with the upset hook of the testbench |
| `tb/` | Top-level testbench, reference model and four-state bench |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/` | Design descriptions of both levels for the sign-off command |
| `doc/` | Specification, interface, design review, constraints, verification |
| `runs/` | Table and records of the runs that decided something |
| `scripts/` | Own checks: floorplan targets, target figures, four-state and scan shift simulations |
