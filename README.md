# Kura-EMT

Kura-EMT is the ECC-protected exact-match flow table of one port group of a switch ASIC: a four-way cuckoo hash table
of 8,192 entries and an eight-entry stash that answers one lookup per cycle at 1.2 GHz with a fixed latency of 10
cycles, and corrects single-bit SRAM errors inline. It is built in ASAP7 as a hierarchy: four copies of the bank
partition `kura_bank` (one way each, eight `fakeram_256x128`) under the top `kura_emt`, which holds the hashes, the
stash, the insert and cuckoo-move engine, the scrubber, the error log, the aging memory and the update queue (three
1R1W register files), 35 SRAMs in all.

<img src="runs/kura_bank_final_Q.png" width="150" alt="routed kura_bank, run bank-Q">

The routed bank partition (run bank-Q): each slot's select, correction and compare logic sits in the channel between
its face-to-face pair of SRAMs.

## Status

The design is not signed off as a whole: the top's Revision B has not been built on the present top, and two own
checks of the top miss (the own port skew script and flat timing, below and in `signoff/pending`). The top, rebuilt on
bank-Q as run top-AD (the flow of 7f9420b to its detailed route, of 8456fe2 after it), passes its whole sign-off run
(`SIGNOFF PASS`, 29 checks; setup +5.4 ps at SS, hold +2.0 ps at FF) and the project's clock path transition check in
both modes at SS, TT and FF (worst clock path pin 56.4, 47.8 and 47.5 ps against 60 ps), and the run with `--record`
wrote its row of `runs/signoff.csv`. Both revisions of the bank partition pass their whole sign-off runs and the
clock path check (runs bank-Q and bank-revB-9, c26febf, `runs/clock_path_transition.rst`). The bank's clock tree stage
cuts each macro and port clock link longer than 80 um with repeaters: in bank-P the 124 um link to SRAM 3 and the
146 um link to a result register leaf ended at 70.9 and 67.7 ps at SS, over the 60 ps limit on clock paths. The
sign-off command here does not show such a pin: its clock check reads the flops' clock pins at TT, and its electrical
check holds every pin to 120 ps (80 ps in Revision B). The project's own check, `scripts/clock_slew.tcl`
(`make clock-slew-bank`, `make clock-slew-bank-revb`, `make clock-slew-top`), stands in for it.

A clean checkout of bb9dcaa had clock path pins of the top over 60 ps: `clock_south_0_0/A` at 65.3 ps at SS, a branch
stage that legalization put 98 um from its driver, already the largest buffer, and
`clkbuf_leaf_26_clock_south_1_tap/A` at 63.7 ps, a leaf buffer input whose tree was sized on placement estimates 24%
under the extracted figure; the clock driver repair of the clock tree stage also stopped after one size step. 0d12e98
and 7f9420b mend the repair and add repeaters and a second sizing on global routes (run top-AC). On top-AC's routed
database five other clock path pins stood up to 1.5 ps over 60 ps at SS or FF, four clock gate inputs and a
repeater input hanging far out on two nets driven by the largest buffer; the change stage of 8456fe2 gives such a
net's driver a twin on the same input net, which takes the loads over the limit. On top-AD those pins read 28.3 to 32.6 ps at SS and the
issue's two pins 31.3 and 43.7 ps (`runs/top_clock_path_transition.rst`).

The own checks on top-AD: the target check, the shift simulation of all 25 chains on the final netlists and the clock
path check pass; the own port skew script reads 43.1 ps at SS against 41.65 ps (top-AA 49.4 ps), and flat timing misses
setup by 15.3 ps at SS and hold by 5.7 ps at FF on paths between the banks and the top (top-AA -23.8 and -1.2 ps).
The top's Revision B ran once on top-Z's final database (run top-revB-1) and ended its final stage with setup -72.3 ps
at SS; it has not run on top-AA or top-AD. Run top-AA, the top before top-AD, was built with bank-P's views and signed
off (`SIGNOFF PASS`, 29 checks); its four banks keep bank-P's two clock link ends over 60 ps.

The register port was changed at 2790278 and again at d5f60fc (design review R17): a register port reset of one
`cfg_clk` edge let the front end acknowledge an abandoned access and pass a request raised in the first cycle after
the reset twice, and a `cfg_ack` that was high at the reset edge still answered the next access. The bench applies the
four-phase rules at every edge and has 180 one-edge reset cases, which fail on the register port before d5f60fc and
pass on it (`runs/register_port_reset.rst`).

Top-X, the layout of the first register port change, never finished its detailed route: about 1,000 violations stood
in a 20 by 10 um band at the top of the engine's region, where the clock tree stage's hold repair had packed 611 hold
buffers between clock branches that shared only the trunk and the hub. Top-Z hangs each group's free registers from
the stages of its gated branch and ends the south strip's first clock column east of the update queue, so that the
engine and the registers that it meets share one group (068d286). After the clock tree repair the top's hold buffers
fell from 3,805 to 2,687 and the band's from 473 to 78, and the detailed route reached 42 violations in its first part
(1 hour 14 minutes) and 0 in its second (49 minutes). Two placement trials (routability-driven global placement)
thinned the band further but were not needed and are not merged (`runs/register_port_reset.rst`, section The engine's
corner on shared clock stages).

<img src="runs/kura_emt_final_AD.png" width="500" alt="routed kura_emt, run top-AD">

The routed top (run top-AD): the four banks in a row, the west and east strips, the north trunk, and the south strip
with the engine in its west part.

- RTL freeze is declared at commit 5d0f597, which added the cases of the second review of
  the plan (design review R17 to R19) and the eighth core scan chain (R15). From here on a change to `rtl/` needs a
  reason from a report, a review row or a failing test, and is recorded as an engineering change. `rtl/` has changed
  twice since, at 2790278 and d5f60fc (the register port's one-edge reset, with the failing cases of
  `+test=reset_cfg` as the reason, `runs/register_port_reset.rst`).
- `kura_bank` passes every check of its whole sign-off run (run bank-L, flow at 2c60336, rebuilt from an empty build
  folder on a replaced machine), and the run with `--record` wrote its row of `runs/signoff.csv`. Its hold was closed
  by a scripted engineering change stage on the routed database (`6_3_eco`) and a threshold voltage swap stage
  (`6_4_swap`) after it.
- Revision B of `kura_bank` (10 ps hold uncertainty, 80 ps transition limit) is an engineering change script on
  Revision A's final database (`make bank-revb-final`, `doc/revision_b.rst`). Run bank-revB-4 (affc272) passes the
  whole sign-off run of `signoff/kura_bank_revb.toml` (`SIGNOFF PASS`, 30 checks, the frozen check among them) with
  134 cells added and 125 resized, 259 against the 346 (2%) allowed, and 7 moved. Setup is +2.2 ps at SS, hold +1.41 ps
  at FF, and the worst transition 79.98 ps. The project's port skew script, target check and scan shift simulation
  pass on it, run by hand in its build folder. Run bank-revB-3 had met every timing target with 405 changed cells.
- `kura_emt`, run top-P, the routed top before top-Z: the detailed route of top-O's global route database converged to
  0 violations after 33 iterations (3 hours 5 minutes), and the swap stage, which now also swaps the launching
  register of a short hold path, took setup at SS from -57.5 to +2.5 ps and hold at FF from -29.1 to -16.9 ps. Its
  whole sign-off run ended `SIGNOFF OPEN`: 26 checks passed, and every miss is on the pending list. A run with
  `--record` wrote its figures to `runs/signoff.csv`. It misses hold at FF (-16.9 ps on 58 of 13,589 endpoints),
  transition on 4 pins at SS (worst 136.3 ps), and port skew at one of 317 port registers (57.3 ps at SS against 41.65
  ps). DRC (on the 330 of 1,650 windows that the command samples), LVS, routing, IR drop (1.22% on VDD, 1.13% on VSS),
  power, gate simulation, coverage and mutants pass. The hold misses are paths between clock branches that moved apart
  from the end of global route to the extracted wires (gated branches up to 44 ps early at FF). The own flat timing
  adds a setup miss of -27.7 ps at SS on the input `update_valid`, and the own port skew script reads 69.1 ps at SS.
- The change stage on the routed top (`6_5_eco`, `flow/route_eco.tcl`, run by make since 9e195bd) follows the swap stage
  and is followed by extraction and the swap stage again (`6_6_swap`). On top-Z it took setup at SS from -0.5 to +4.3 ps
  and the worst clock pin from 66.7 to 45.0 ps (all corners) and left no net over 120 ps. It added 2 cells, resized 7
  and moved 2, and the second swap stage resized 7 more; the route of 25 nets took 46 minutes
  (`runs/register_port_reset.rst`, section The change stage on the routed top). An earlier trial of the stage on top-P
  (`runs/top_engineering_change.rst`) never converged in its detailed route.
- Runs top-I to top-O, recorded in `runs/top_back_end.rst`, brought the top's grid to 1.22% IR drop, added the clock
  balance on global-route wires, the soft blockages over the bank channels, a setup repair after the global route
  stage's last design repair, and the swap stage. Run top-K, the last routed top before top-P, missed setup by
  258.8 ps on the engine's answer paths.

| Target (requirements) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Lookups per cycle (workload) | at least 1.0 | 1.0 | sign-off bench, bce164d |
| Lookup latency | at most 12 cycles | 10 | sign-off bench, bce164d |
| Bank setup at SS, routed | 0 | +1.2 ps | bank-Q whole sign-off run, c26febf |
| Bank hold at SS, TT, FF, routed | 0 | +22.9, +14.1, +7.0 ps | bank-Q whole sign-off run, c26febf |
| Bank port register skew | 41.65 ps (5%) | 24.5 ps (sign-off); own script 26.7 ps SS, 18.3 ps FF | bank-Q, c26febf |
| Bank transition | 120 ps; 60 ps on clock paths | 116.1 ps at SS; clock path pins at most 51.9 ps SS, 45.9 ps TT, 44.6 ps FF, both modes (bank-P2: 70.9 ps SS, 67.0 ps TT, 65.4 ps FF on two link ends) | own clock path check, bank-Q, c26febf; bank-P2, 4421353 |
| Bank static IR drop | 1.0% | 0.450% (VDD), 0.363% (VSS) | bank-Q whole sign-off run, c26febf |
| Bank DRC, LVS, routing, antennas | clean | clean (the kit has no antenna rules) | bank-Q whole sign-off run, c26febf |
| Bank SLVT share | at most 32% | 18.8% | target check, bank-Q, c26febf |
| Bank hold buffers | under 10% of cell area | 9.21% | target check, bank-Q, c26febf |
| Bank starting utilization | 52% | 52.0% | target check, bank-Q, c26febf |
| Bank whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with `--record`, which wrote its row | bank-Q, c26febf |
| Bank Revision B setup and hold (10 ps hold uncertainty) | 0 | +1.3 ps SS; hold +2.7 ps FF, +8.9 ps TT, +19.4 ps SS | bank-revB-9 whole sign-off run, c26febf |
| Bank Revision B transition | 80 ps; 60 ps on clock paths | 79.88 ps at SS; clock path pins at most 52.5 ps SS, 46.4 ps TT, 44.6 ps FF, both modes | own clock path check, bank-revB-9, c26febf |
| Bank Revision B cells added and resized, moved | 346 (2%), 173 (1%) | 230 (104 added, 126 resized), 4 | bank-revB-9, c26febf |
| Bank Revision B whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with `--record` | bank-revB-9, c26febf |
| Channels between banks | at most 12 um | 10.37 um | target check, top-AD, 8456fe2 |
| Top setup at SS after the clock tree | 0 at sign-off | -6.8 ps (placement wires) | top-AC clock tree repair stage report, 7f9420b |
| Top setup and hold at global route | 0 at sign-off | -16.2 ps SS (one input path), +9.8 ps FF, hold buffers 3.7% of cell area, overflow 0 | top-AC, 7f9420b |
| Top detailed route | no violations | 0, in two parts of 1 hour 44 minutes (13 left) and 46 minutes (top-X: 1,006 after 4 hours 6 minutes, stopped) | top-AC, 7f9420b |
| Top swap stage | 0 | setup SS -43.7 to +5.2 ps, hold FF -0.5 to +2.5 ps (stage report) | top-AD, 8456fe2 |
| Top change stage on the routed database | 0 | clock path pins over 58 ps at their worst corner 9 to 0 (two driver twins), nets over 120 ps 7 to 0; 10 cells added, 12 resized, none moved; its route 576 to 0 violations in 41 minutes; second swap stage setup SS +0.1 to +5.4 ps (stage reports) | top-AD, 8456fe2 |
| Top setup, routed | 0 | +5.4 ps SS (functional mode), +35.3 ps SS (shift mode) | top-AD whole sign-off run, 8456fe2 |
| Top hold, routed | 0 | +2.0 ps FF, +15.1 ps TT, +23.5 ps SS (top-P: -16.9 ps FF) | top-AD whole sign-off run, 8456fe2 |
| Top transition | 120 ps, clock pins 60 ps | no pin over 120 ps at any corner (worst 119.96 ps at SS); flop clock pins 43.7 ps at TT | top-AD whole sign-off run, 8456fe2 |
| Top clock path pins, every pin of the clock network (own check) | 60 ps | none over in both modes at SS, TT and FF; worst 56.36, 47.79, 47.49 ps (the issue's run of bb9dcaa: 5 over at SS, worst 65.3 ps; top-AC routed, before its change stage: 4 over at SS, worst 60.89 ps) | make clock-slew-top, top-AD, 8456fe2 |
| Top static IR drop | 2.0% | 1.215% (VDD), 1.119% (VSS) | top-AD whole sign-off run, 8456fe2 |
| Static IR drop, both levels | 3% per rail | 1.66% per rail (bank 0.45% + top 1.21%), passes | target check on bank-Q and top-AD, 8456fe2 |
| Top DRC, LVS, routing | clean | clean (DRC on the windows that the command samples) | top-AD whole sign-off run, 8456fe2 |
| Top power (workload) | none set | 386.3 mW | top-AD whole sign-off run, 8456fe2 |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with `--record`, which wrote its row of `runs/signoff.csv` | top-AD, 8456fe2 |
| Top port register skew | 41.65 ps (5%) | 25.9 ps (sign-off); own script 43.1 ps SS, open, and 24.6 ps FF | top-AD sign-off run and own script, 8456fe2 |
| Top flat timing (own script) | 0 | func SS setup -15.3 ps; hold -5.7 ps FF in both modes; open | own script on top-AD, 8456fe2 |
| Top Revision B (10 ps hold uncertainty, 80 ps transition limit) | SIGNOFF PASS | not run on top-AA or top-AD, open; on top-Z's final database its final stage read setup -72.3 ps at SS and hold +2.3 ps at FF, with 8 nets over 80 ps, and had no sign-off run | top-revB-1 (stage reports), 06805d4 |
| Top scan chains | about 800 flops | 754 to 756 (8 core chains), 60 (cfg_clk); the final netlist shifts all 25 chains over 1,683 cycles; the scan check passed on top-AA and was not run on top-AD | scan stage report of top-AB, bb9dcaa; shift simulation on top-AD, 8456fe2; scan check on top-AA, af0a6df |
| Coverage, lines and branches | 90% | 99.6%, 99.1% (top); 100% (bank) | sign-off coverage, top-AD run, 8456fe2, and bbba9fb |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 (top); 29, 17 (bank) | sign-off mutants, top-AD run, 8456fe2, and bbba9fb |
| Placed cells, SRAMs | about 112,000, 35 | 115,277 (45,337 in the top, 4 x 17,485 in the banks), 35 | target check, top-AD (8456fe2) and bank-Q (c26febf) |
| Top SLVT share, hold buffers | at most 32%; under 10% of cell area | 19.1%; 3.74% | target check, top-AD, 8456fe2 |

Bank figures are from the whole sign-off run unless the table names the project's own check. Top figures name their
stage: rows before routing use placement or global-route parasitics, and routed rows come from sign-off runs on the
extracted wires. Every timing figure rests on the kit's typical-only SRAM views. The
records behind each figure are in `runs/`. `signoff/pending` lists what is open and judged.

## Known issues

Items of the kit's rules and the project's limits that the sign-off command here does not show, by the names of the
electrical reports of clean checkouts of 4421353 and of bb9dcaa:

- `kura_bank:electrical:slew/func/SS`, `/func/TT`, `/func/FF`, `/shift/SS`, `/shift/TT`, `/shift/FF` and the same six of
  `kura_bank_revb`: two clock path pins over the 60 ps limit, `macro_clock_buffer_3/A` (70.9 ps at SS) and
  `clkbuf_leaf_109_clk_regs/A` (67.7 ps at SS). Closed in the bank partition: on bank-Q and bank-revB-9 (c26febf) no
  clock path pin is over 60 ps at any corner in either mode (own clock path check, worst 51.9 and 52.5 ps at SS). The
  top, run top-AD, is built on bank-Q's views and GDS; the top before it, run top-AA, was built with bank-P and keeps
  these figures in each of its four banks. Top-AD's Revision B, which would read the banks' Revision B, is not built.
- `kura_emt:electrical:slew/func/SS`, `/func/TT`, `/func/FF`, `/shift/SS` and two more items of the same check (at
  bb9dcaa): clock path pins of the top over 60 ps, five at SS and three at TT and FF, the worst `clock_south_0_0/A`
  (65.3 ps at SS, 63.7 ps at TT, 64.9 ps at FF) and `clkbuf_leaf_26_clock_south_1_tap/A` (63.7 ps at SS). Closed on
  run top-AD (8456fe2): `make clock-slew-top` finds no clock path pin over 60 ps in either mode at SS, TT or FF (worst
  56.36, 47.79 and 47.49 ps), and the two named pins read 31.3 and 43.7 ps at SS. The clock tree repair stage sizes
  clock drivers on freshly estimated wires and puts repeaters where the largest driver is not enough and on the
  `cfg_clk` port net, the clock balance stage sizes them again on global routes (0d12e98, 7f9420b), and the change
  stage on the routed database gives a twin to a clock driver whose far loads stand over 58 ps at any corner (8456fe2;
  on top-AD two twins for four clock gate inputs and a repeater input at 60.1 to 61.5 ps at their worst corner on the
  routed database and four more loads between 58 and 60 ps). The sign-off command's electrical check still holds these pins to 120 ps, so
  the own check is the one that shows them (`runs/top_clock_path_transition.rst`).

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
| `make signoff` | Both levels from RTL to GDS, Revision B of both levels, the sign-off command on each, then the own checks (targets, scan, port skew, clock path transition of the bank, flat timing, shift and four-state simulations); a sign-off step passes only on `SIGNOFF PASS`, and `build/signoff/steps.txt` gives each step's verdict, wall time and the verdict that the command printed; `RECORD=1` adds `--record` |
| `make bank-revb-final` | Revision B of the bank, an engineering change on Revision A's final database, into `build/kura_bank_revb/` |
| `make port-skew-bank-revb`, `make targets-bank-revb`, `make bank-revb-scan-shift` | The own checks on Revision B of the bank |
| `make clock-slew-bank`, `make clock-slew-bank-revb`, `make clock-slew-top` | Transition of every pin of the bank's final database, Revision A or B, or of the top's (Revision A), in both modes at SS, TT and FF on the extracted wires: 60 ps on every clock path pin (buffer and gate inputs too), the revision's limit elsewhere |
| `make top-revb-final`, `make signoff-top-revb` | Revision B of the top, the same change on Revision A's final top with the banks' Revision B views, into `build/kura_emt_revb/`, and its sign-off run |
| `make handoff` | One folder per level and revision under `build/handoff/` with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make checks-bad` | Feeds each own check a bad input from `tests/cases/`; every one must fail |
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
| `tests/cases/` | Bad inputs that the project's own checks must reject |
