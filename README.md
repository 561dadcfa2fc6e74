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

The design is not signed off. The bank partition passes its whole sign-off run (run bank-L). The top is routed to GDS
in runs top-I and top-K and has had one whole sign-off run (top-I), which failed, and a run of every check but DRC on
top-K, which passes IR drop and port skew and misses setup, hold and transition; its open items are listed below and
in `signoff/pending`. Main's flow has not yet routed a top to the end: run top-N (361ce8d) met setup and hold at
the end of global route and was stopped in its detailed route, and main now repairs hold to 10 ps there (run top-O's
global route) and adds a threshold voltage swap stage after the detailed route (below).

- RTL freeze is declared at commit 5d0f597, the last change to `rtl/`, which added the cases of the second review of
  the plan (design review R17 to R19) and the eighth core scan chain (R15). From here on a change to `rtl/` needs a
  reason from a report, a review row or a failing test, and is recorded as an engineering change.
- `kura_bank` passes every check of its whole sign-off run (run bank-L, flow at 2c60336, rebuilt from an empty build
  folder on a replaced machine), and the run with `--record` wrote its row of `runs/signoff.csv`. Its hold was closed
  by a scripted engineering change stage on the routed database (`6_3_eco`) and a threshold voltage swap stage
  (`6_4_swap`) after it. The earlier sign-off of run bank-K (flow at fdef9d5) was made on the replaced machine, whose
  tools placed the same flow differently.
- `kura_emt`, run top-I (scan and clock cells at dd60921, final stage at e5fbff7, from top-H's placement): each scan
  chain is stitched one clock group at a time and the top's clock cells are SLVT, which halved the hold buffers (4.3%
  of cell area after the clock tree, against 8.7%) and let the detailed route converge to 0 violations in 77 minutes.
  Its whole sign-off run (both modes) ended `SIGNOFF FAIL` with 21 checks passed, DRC and LVS among them. It failed
  setup (-72.8 ps at SS), hold (-33.5 ps at FF) and port skew, traced to the clock branches arriving 599 to 679 ps
  at SS on routed wires against the banks' 605 to 643 ps; slew on 68 pins, on nets that detailed routing lengthened;
  one clock pin's slew (94.2 ps against 60 ps); and gate simulation, power
  and IR, because the bench drove the inputs in a way that this Verilator does not re-evaluate, and the crossing and
  structure listings were missing. With the bench and configuration mended (6af81b5), a `--only` run on top-I passes
  bench, coverage, structure, crossings, gate simulation (24 of 24) and power (388 mW), and fails IR drop: 3.12% on
  VDD and 3.21% on VSS against 2%.
- An engineering change stage on the routed top (run top-J, flow at 6af81b5: branch delays set again on the extracted
  wires, then transition, setup and hold repair and a full reroute) rerouted cleanly but made setup worse (-167.3 ps
  at SS in its own report), because the long-wire buffers that it added were detoured by the reroute. It is disabled
  again (2f5d77e), and the top builds from the detailed route as in top-I. `runs/top_back_end.rst` has the records
  and the next steps.
- Run top-K (flow at eaf295a) halves the top's M5 and M7 strap pitches for IR drop and adds a
  clock balance stage that sets each branch's delay chain on global-route wires before the global route stage, and
  one more design repair after that stage's last reroute. The sign-off command's own drop script, run again on
  top-I's final database with the grid rebuilt, read 1.22% on VDD with the new pitches against 3.12%. At the end of
  global route, top-K had 1 slew violation (top-I: 52) and 51 nets over 80 ps (179), and branches within -9.4..+14.3
  ps of the banks at SS, but setup at -271.2 ps on a few of the engine's `answer` bits, whose path the repairs sent
  round the north trunk (about 1,000 um for 400 um); the new grid's straps in the bank channels are the likely cause,
  not established. Routed (0 violations after 15 iterations) and judged by every check of the sign-off command but
  DRC (which was not run on the new grid for time), it passes IR drop (1.22% on both rails against 2%), port skew,
  gate simulation, power, LVS, routing and the rest, and misses setup (-258.8 ps at SS, 177 endpoints, the answer paths), hold
  (-15.5 ps at FF, 109 endpoints; top-I -33.5 ps), transition (4 pins, worst 135.6 ps; top-I 68) and one clock pin's
  slew (69.5 ps at TT against 60 ps; top-I 94.2 ps).
- Run top-L (flow at a001152) keeps the strips' denser M5 straps out of the bank channels and gives each register
  file M5 straps of its own; the drop script on top-I's database reads 1.22% on VDD and 1.12% on VSS with this grid.
  Its global router needed 12 rounds to clear overflow (top-K: 63), and its global route stage repairs hold to 20 ps.
  It ended global route at -101.6 ps of setup (top-K: -271.2 ps), again on the engine's answer bits, which now climb
  a bank channel to `u_east` logic that placement put there. Its detailed route had not converged when the session
  ended (714 violations after 10 iterations) and was stopped, so top-L has no routed result.
- Main's flow (5bcb716) adds soft placement blockages over the three bank channels. Run top-M, which tried them up
  to global route, placed 69 cells in the channels in place of 1,409, met setup at placement (+2.2 ps against
  -54.8 ps), and ended global route at -84.6 ps on a scrubber path, with the answer bits at -18.5 ps and hold buffers
  at 9.4% of cell area. It was not routed. The global route stage then loses the margin that its setup repair had
  reached (+5.1 ps) in its last reroutes and design repair; on top-M's database one more setup repair and reroute
  took a fresh global route from -72.4 ps to +3.9 ps, and main's stage now ends with them (c699301).
- Run top-N (flow at 361ce8d, 8 threads, from the floorplan) ended global route at +5.2 ps of setup at SS (TNS 0) and
  +16.5 ps of hold at FF, with 7 slew violations and the clock pins at most 55.2 ps at SS; with the channel blockages
  and the setup repair after the last design repair (c699301), the answer paths met setup at that stage. Its 20 ps
  hold margin there took the hold buffers to 8,302 (9.4% of cell area), the largest group of them (3,411) in the south
  strip under the west banks, and its detailed route stood at 12,021 violations after four iterations (top-K: 1,066),
  so it was stopped. Run top-O repeated that global route with 10 ps (4 threads): +5.0 ps and +10.0 ps, 4,904 hold
  buffers (5.8%). Its detailed route followed top-K's at first (24,779 violations at the first iteration, top-K
  24,242) and stood at 716 after six (top-K 142) when it was stopped so that the session could end with no run in
  flight.
- The top now has the bank's threshold voltage swap stage (da7b658), from the detailed route and a SPEF extracted in
  a session of its own: hold paths under 3 ps move to slower threshold voltages while every path through a cell
  keeps 5 ps of SS setup, then the setup and slew swaps to SLVT run. On top-K's routed database it took hold at FF
  from -15.3 to -5.2 ps (705 swaps) and setup at SS from -258.8 to -119.3 ps (789 swaps), with no routing change;
  this is a stage result, not a sign-off run. The bank's swap stage, run again with the same code, gave a
  byte-identical database.
- Revision B has not been started. Its margin is chosen in the specification (Revision B margin), with the top's counts
  from top-I.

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
| Top setup at SS after the clock tree | 0 at sign-off | -0.4 ps (placement wires) | top-I, dd60921 |
| Top setup at SS at global route | 0 at sign-off | -271.2 ps at the end of the stage (top-I: -40.8 ps); top-L -101.6 ps | top-K, eaf295a; top-L, a001152 |
| Top hold at FF at global route | 0 at sign-off | +9.8 ps; +12.8 ps (top-L) and +18.3 ps (top-M) with 20 ps of margin | top-K, eaf295a; top-L, a001152; top-M, 5bcb716 |
| Top setup at SS at global route, channel blockages | 0 at sign-off | -84.6 ps (answer bits -18.5 ps), not routed | top-M, 5bcb716 |
| Top setup and hold at global route, main's stages | 0 at sign-off | +5.2 ps SS, +16.5 ps FF, hold buffers 9.4% (20 ps margin); +5.0 ps, +10.0 ps, 5.8% (10 ps margin) | top-N, 361ce8d; top-O, 2d4403a with 10 ps |
| Top detailed route, main's stages | no violations | 12,021 after 4 iterations, stopped (top-N); 716 after 6, stopped (top-O) | top-N, 361ce8d; top-O, 2d4403a with 10 ps |
| Top swap stage on a routed top | 0 | hold FF -15.3 to -5.2 ps, setup SS -258.8 to -119.3 ps (stage report, not sign-off) | top-K's routed database, da7b658 |
| Top detailed route | no violations | 0 after 15 iterations (141 minutes; top-I: 11 and 77) | top-K, eaf295a |
| Top setup and hold, routed | 0 | setup -258.8 ps SS (177 endpoints, the engine's answer paths), -51.5 ps TT; hold -15.5 ps FF (109), open; top-I had -72.8 ps SS and -33.5 ps FF | top-K sign-off run without drc, eaf295a |
| Top transition | 120 ps, clock pins 60 ps | 4 pins over at SS (worst 135.6 ps); one clock pin at 69.5 ps (TT), open; top-I had 68 pins and 94.2 ps | top-K sign-off run without drc, eaf295a |
| Top static IR drop | 2.0% | 1.22% (VDD), 1.22% (VSS), passes; top-I had 3.12% and 3.21% | top-K sign-off run without drc, eaf295a |
| Static IR drop, both levels | 3% per rail | 1.68% (bank 0.46% + top 1.22%), passes; top-I read 3.67% | target check on bank-L and top-K's sign-off run, b7626b3 |
| Top DRC, LVS, routing | clean | top-I clean (DRC on 330 of 1,650 windows, as the command samples); top-K: LVS and routing clean, DRC not run on the new grid | top-I whole sign-off run, e5fbff7; top-K run without drc |
| Top power (workload) | none set | 388 mW, 357 mW of it in the macros | top-I `--only` run, 6af81b5 |
| Top port register skew | 41.65 ps (5%) | passes in sign-off (top-I: 46.6 ps SS); own script 71.6 ps SS, 35.4 ps FF, open | top-K, eaf295a |
| Top scan chains | about 800 flops | 754 to 756 (8 core chains), 58 (cfg_clk); 169 clock group changes in all; the final netlist shifts all 25 chains over 1,683 cycles | top-I, dd60921; shift simulation at 2f5d77e |
| Coverage, lines and branches | 90% | 99.6%, 99.1% (top, bench of 6af81b5); 100% (bank) | sign-off coverage, top-I `--only` run and bbba9fb |
| Mutants | 26 of 30, 14 of 20 control | 28, 17 (top); 29, 17 (bank) | sign-off mutants, top-I whole run and bbba9fb |
| Placed cells, SRAMs | about 112,000, 35 | 115,527 (46,171 in the top, 4 x 17,339 in the banks), 35 | target check, top-K and bank-L |
| Top SLVT share, hold buffers | at most 32%; under 10% of cell area | 18.9%; 4.84% | target check, top-K |

Bank figures are from the whole sign-off run unless the table names the project's own check. Top figures name their
stage: rows before routing use placement or global-route parasitics, and routed rows come from sign-off runs on the
extracted wires. Every timing figure rests on the kit's typical-only SRAM views. The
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
