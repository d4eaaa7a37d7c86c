# Semmering-SPU

Semmering-SPU is the subpicture overlay unit of the UHD disc-player SoC. It decodes one run-length coded graphics
object per frame from a 128-bit AXI4-Stream, scales it by 1x to 2x with a 3-tap horizontal and 2-tap vertical
polyphase filter, and blends it into 10-bit YCbCr 4:4:4 video at 3840x2160 and 120 Hz, one pixel per 1,075 MHz clock.
The block `spu` is implemented flat on ASAP7 with the metal stack cut at M7, in an L-shaped outline with seven SRAMs.

![Routed layout of release 1.2](runs/layout.png)

The picture shows release 1.2's final database from run 028 (made by `scripts/layout_picture.py`): the SRAM columns
in grey on the left of the long arm, standard cells in blue by density, keep-outs hatched and signal pins in orange.

## Releases

**Release 1.2 is commit b6aab83** (tag release-1.2), signed off in run 030. `make signoff` from an empty build folder
in a fresh clone of that commit ended SIGNOFF PASS, with every own check of the layout passing and every self-test
failing on its bad input, as it must, and the `--release` run on its build ended SIGNOFF PASS (record 030). Its layout
is run 028's, from the design sources of commit 5586ffc (record 028): run 030 built the same netlists, DEF and
views again, and its sign-off wrote the same figures.

Release 1.2 mends release 1.1's RTL where it broke the Semmering-SPU Interface, and is a new layout of the mended RTL
on the frozen outline and pins, with every limit of release 1.0:

- An object is taken at every commit point with CTRL.ENABLE and a nonzero source size, whatever the clipped window, so
  a hidden or empty window no longer leaves the stream one object behind.
- Each frame whose object is late discards one object, so a run of late frames no longer leaves the stream behind.
- A CTRL.COMMIT write accepted just after a commit point stays set and is taken at the next one.
- DECODE_MAX leaves out the wait for a free line buffer, is held in the register domain, keeps its value through a
  pixel reset and returns to zero with a register reset.
- Every reset synchronizer output enters logic that keeps running through one register: `s_axis_tready` and the
  stream slave, the palette gate of the register interface, the palette SRAMs and the object buffers. `make
  check-reset-crossings` lists every register, SRAM input and port that takes such an output through logic, and
  passes with the reasons in constraints/reset_crossings.txt.
- OBJ_ERROR is raised after every frame of a run of late frames, not only after the first.
- UNDERFLOW_POS.LINE keeps the line of an underflow that is counted just before a pixel reset, where it could read 0.

The Semmering-SPU Interface states that commit points must be at least 8 `clk_pix` cycles apart (section Commit
point). Runs 026 and 027 laid out and signed off the repairs before the last two (design commit 4c28759,
record 025-027); their views are replaced by run 028's.

What integration sees change is in the integration notes (sections Changes of release 1.2 and Resets):
`s_axis_tready` now falls at a `clk_fab` edge after `rst_pix_n`, so the timing views have no arc from `rst_pix_n` to
it, and the palette gate's edges in a pixel reset moved by one `clk_axil` edge.

**Release 1.1 is commit b7efc0f** (tag release-1.1), signed off in run 023: functional ECO 1 on release 1.0's final
database, the UNDERFLOW_POS register at 0x038 and ID revision 0x02 (record 020-024). Its patch, ECO stage scripts and
make rules stay in eco/ and run at that commit; the sources at the head hold the patch applied (commit 2c37c79), and
the rules of its SDC views and its shift-view check moved into the flow (flow/backend.mk, flow/shift_view.mk).
`signoff/spu_eco1.toml` is its sign-off configuration, and views/ at that commit hold its views in views/eco1.

**Release 1.0 is commit 9576c2c** (tag release-1.0), signed off in run 015 (record 015).

## Release 1.2

### Targets

Every figure comes from run 028, the layout of release 1.2 (design commit 5586ffc): its whole sign-off run and the
project's own checks, unless the row names another source (runs/028-signoff-excerpt.txt, record 028). Run 030, the
one-commit sign-off at b6aab83, gave the same figures (runs/030-signoff-excerpt.txt, record 030). Release 1.1's
figures are those of run 023 at commit b7efc0f.

| Target | Specification | Release 1.2 (run 028) | Release 1.1 (run 023) | State |
|---|---|---|---|---|
| Setup, `clk_pix` 1,075 MHz, `clk_axil` 537.5 MHz, `clk_fab` 800 MHz, SS with OCV | 930, 1,860, 1,250 ps, 3% setup uncertainty | +10.0 ps worst (func, SS; `u_pix_reset.stage2` to `u_line_buf.g_sram[0].held_word[119]`); +177.7 TT, +258.7 FF | +3.5 SS, +144.9 TT, +203.6 FF | met |
| Hold, SS, TT and FF | 8 ps uncertainty | +12.7 SS, +13.2 TT, +9.8 FF ps (`u_parser.step_table[15]` into a scan input of the blender at FF), the same in `shift`; removal +19.1 ps at FF in `shift` | +11.6 SS, +13.2 TT, +3.8 FF | met |
| Scan shift at 100 MHz | 10 ns | worst shift setup +693.0 ps at SS (the stream FIFO's word crossing, held to the 930 ps bound); worst shift output +3,048 ps (`rst_fab_n` to `s_axis_tready`); scan-link hold +14.2 ps at SS, +9.9 ps at FF in the delivered shift view | +698.5 ps; scan-link hold +7.4 ps | met |
| Port budgets | video 420/370 ps, stream 625, registers 930 | constrained as specified; port skew at most 28.4 ps (`clk_pix`, 46.5 allowed), 68.2 (`clk_axil`, 93 allowed), 10.9 (`clk_fab`) at SS | as release 1.0 | met |
| Slew, capacitance | 320 ps at SS | 0 pins over, worst 309.3 ps; 13.5 of 23.0 fF | 0 pins over, 315.4 ps | met |
| Clock-path slew | 80 ps at SS (specification, Clock trees) | 80.0 ps at SS, 72.1 TT (`clk_pix`, at the object buffer's skid gate); 33.9 ps at TT in sign-off `clocks` | 78.2 ps | met, at the limit |
| `clk_pix` register skew | well under 100 ps | 54.6 ps at SS, the reset synchronizers' last stages aside (clocked about 77 ps early on purpose) | 48.5 ps | met |
| Hold buffers | aim: half of run 011's 3,318 | 1,767 (115 on SRAM inputs, 550 scan links, 722 `clk_pix`/`clk_axil`) | 1,767 | aim not reached: 53% of run 011's count |
| Video latency, decode of a worst-case line | at most 7 cycles; 1,920 of 3,920 cycles | 6; 1,920 (and 1,920 with lines that wait for a free line buffer, bench test `decode_wait`) | 6; 1,920 | met |
| SLVT share | at most 28% | 2.70% of 56,746 cells | 2.92% | met |
| Full scan and clock gating | every flop | 8,353 flops in 16 chains, each shifted through (1,172 shift cycles); 186 clock gates | 8,302 flops, 1,182 cycles | met |
| Outline, pins, layers | frozen outline and pins; signals M2 to M7 | 139.32 x 278.64 um die (38,820 um2, goal at most 38,821); LEF abstract checked; stack proof on the final database and GDS | unchanged | met, frozen |
| Starting utilization | 53% | 53.0% over the frozen 28,330 um2 L (51,226 cells after synthesis, H_TAPS = 3); 56.71% at the end | 52.8% at RTL freeze; 56.74% | met |
| Static IR drop | at most 3% per rail | 2.21% (15.5 mV) VDD, 2.11% (14.8 mV) VSS of 0.7 V | the same | met |
| DRC and LVS | clean | DRC: 0 violations in the 258 rules judged, on 79 of the die's 392 windows; 85,338 markers in 15 rules that stock blocks break too were not judged. LVS: metal and vias traced to the cells' pins, 0 opens of 57,009 nets, 0 shorts; no device extracted (the kit has no LVS deck) | the same rules and windows | met as judged |
| Bench, coverage, mutants | PASS | 12 runs, 17 items; coverage 99.94% of lines and 98.68% of branches; mutants 96.7% (29 of 30) and 95% in control logic (19 of 20), survivors 16 and 91 | 99.9%, 98.6%; 96.7%, 90% | met |
| Equivalence, RTL, gate simulation | PASS | `equiv` 8,367 of 8,367 registers; `rtl` 8,383 of 8,389 registers proved, 6 of 25,992 compare points on 64 random runs of 20,000 cycles; `gatesim` 24 of 24 | 8,316 of 8,316; PASS; 24 of 24 | met |
| Reset crossings (own check) | every synchronizer output enters running logic through one register, or has a written reason | RESET CROSSINGS PASS: 7 accepted with reasons (five AXI4-Lite readies and valids, `s_axis_tready` with `rst_fab_n`, `u_parser.remaining`); 41 findings on release 1.1's RTL | 41 findings | met |
| Shift view clocks every register | every register clocked | 0 of 8,374 unclocked, 8,353 scan inputs timed, at SS and FF | 0 of 8,323 | met |
| Power | reported | 42.20 mW at TT on the bench workload | 42.50 mW | estimate |
| One-commit `make signoff` from an empty folder, `--release` run | SIGNOFF PASS | run 030 at b6aab83: SIGNOFF PASS in `make signoff` (29 passed, `rebuilt` 16 of 16) and in the `--release` run; every own check and self-test passed | PASS (run 023) | met |

The SRAMs have typical timing views only, so paths through them and their power are estimates. The kit has one set of
extraction rules, so the SPEF of every corner is one extraction; the slow and fast corners take their RC from it with
the 5% net derates of the constraints.

### Verification

The repairs of release 1.2 each have a bench test that failed on release 1.1's RTL and passes on the repaired one
(Semmering-SPU Testbench): `hidden_window`, `late_objects`, `commit_request`, `decode_wait`, `decode_reset_pix` and
`decode_reset_axil`. The two repairs made last, of OBJ_ERROR after late frames and of UNDERFLOW_POS.LINE through a
pixel reset, have `late_errors` and `underflow_reset`, which failed on the RTL of commit ccd91e4 with three and six
errors and pass on release 1.2's. The reset-crossing repairs are judged by `make check-reset-crossings`, which fails
on release 1.1's RTL with 41 findings and passes on release 1.2's with seven written reasons. A simulation without
delays cannot show those faults, so no bench test stands for them. The bench's check of `s_axis_tready` after a
pixel reset allows the first or second `clk_fab` edge after the fall, and failed on a copy of the stream slave that
keeps the port high one edge longer.

The test `reset_pix_edge` (commit 8594b6a, after release 1.2's sign-off commit) has an object's last beat, and in a
second case another object's first beat, accepted at the `clk_fab` edge where `s_axis_tready` falls after a pixel
reset, and checks that the next object taken is the one the Semmering-SPU Interface gives (section Resets). It passes
on release 1.2's RTL. It failed on three bad inputs: the reset moved one edge earlier, a stream slave that keeps
`s_axis_tready` high one edge longer and one that lowers it at the fall of `rst_pix_n`. The bench as it stood passed
all twelve runs on both faulty stream slaves.

The test command `make ci` (`.ci/run`) passed on a fresh clone of commit 8594b6a with an empty HOME in 1,022 s
(17 min 2 s) on seven cores, beside a layout run on the other eight: lock, design, bench, mutants and coverage on the
RTL that ships, the flow through global placement with the floorplan and constraint checks, the early sign-off, and
the reset-crossing check with its self-test. `lock` passed there because the clone lay beside the locked set; in a clone without it the check is not
applicable, and `signoff lock` passes in the working checkout.

## Open items

- Hold buffers: 1,767 against the aim of half of run 011's 3,318 (1,659); the largest classes are `clk_pix` into
  `clk_axil` (722) and scan links (550).
- The clock-path slew of `clk_pix` at SS is 80.0 ps, at the Specification's limit (run 028; 73.3 ps in run 026).
- Mutants 16 and 91 survive: the testbench document gives what no port can tell apart, and for mutant 16 the hazard of
  a second synchronizer stage without its asynchronous clear, which the assertion `reset_asserts` catches in
  simulations with assertions.
- ID.REVISION stays 0x02, as in release 1.1, so software cannot tell the two releases apart by it.
- The bench's runs take 41 to 52 s together (50 s with `reset_pix_edge` in CI at 8594b6a), over the sign-off's 40 s
  guide, which makes gate-level simulation and mutants slow.
- The global-route, routed and final databases of runs 028 and 030 differ in a few hundred bytes, while every DEF,
  route guide, netlist, SPEF and view written from them is equal. The bytes lie among the cell masters' pin-access
  data, and in the global-route database four of 193,191 preferred access points carry another database id at the
  same position (record 030). What orders them differently was not traced.
- A top-level timer reads the video inputs' hold requirement up to 6.1 ps optimistic at SS and 5.0 ps at FF, from its
  lumped load on the pin nets (integration notes, Timing models; measured on run 028's layout in the `func` mode by
  runs/030-lumped-load.sh, every data input).
- The SRAM views are typical only, so paths and power through them are estimates. The kit has one set of extraction
  rules, so the three SPEF files are one extraction.
- DRC ran on 79 of the die's 392 windows, those that the sign-off draws, not on the whole die, and 85,338 markers in
  15 rules that stock blocks break too were not judged. LVS traced metal to the cells' pins and extracted no device.
- The ECO 1 scripts in eco/ run at commit b7efc0f only; the head's make files do not include them.

## Layout of the repository

| Path | Content |
|---|---|
| doc/ | Specification (with the RTL freeze and the outline), interface, testbench, integration notes with the pin list, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| model/, tb/ | Reference model and self-checking testbench |
| constraints/ | SDC for the `func` and `shift` modes, and the reasons of the accepted reset crossings |
| flow/ | Yosys and OpenROAD scripts, one per stage, the flow settings, the backend make rules and the shift-view check's rules |
| scripts/ | The project's own checks and reports, their bad-input makers and report scripts |
| tests/cases/ | The bad design of the reset-crossing check's self-test |
| eco/ | ECO 1 of release 1.1: the patch of RTL, model and testbench, the ECO stage's scripts, its make rules and the scripts of its records. They run at commit b7efc0f, outside the build and CI of the head |
| signoff/ | Sign-off configuration (spu.toml) and the locked limits; ECO 1's configuration (spu_eco1.toml, for commit b7efc0f); the IR-bound configuration and its generated feed points |
| views/ | The hand-off views that integration reads: LEF, Liberty per mode and corner, SDC per mode, compressed netlist |
| runs/ | Run table, run records, layout pictures, runs/signoff.csv |

## Building

The flow needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs the design off.

| Command | Result |
|---|---|
| `make ci` | The test command: sign-off checks of lock, design, bench, mutants and coverage on the RTL, the flow through global placement with the floorplan and constraint checks, the early sign-off of that database, and the reset-crossing check with its self-test |
| `make signoff` | Every stage from synthesis to the GDS and the hand-off views, the whole sign-off run (figures to runs/signoff.csv), the project's layout, view and reset-crossing checks and each check's self-test on a bad input (3 hours 59 minutes on eight cores for eight threads in run 028; 4 hours 20 minutes in run 030, whose self-tests ran beside its `--release` run) |
| `signoff run signoff/spu.toml --release` | After `make signoff`, the release run: every check with nothing open, the committed views against the ones just built, the figures against runs/signoff.csv |
| `make check-reset-crossings` | Registers, SRAM inputs and ports that take a reset synchronizer's output through logic, read from the RTL; each must have a reason in constraints/reset_crossings.txt |
| `make views` | GDS, LEF abstract with the notch, late and early Liberty per mode and corner (one session each, no driving-cell delay), final netlist, SPEF per corner and SDC per mode (derates in name order, the shift view with every register clocked), in build/backend/views |
| `make views-commit` | The view checks, then the LEF, Liberty, SDC and compressed netlist copied into views/ |
| `make pin-table LAYOUT_RUN=NNN` | The integration notes' pin list from the LEF |
| `make ir-bounds` | The sign-off IR check with landing points 100 um apart and with an edge feed, beside the 50 um figure |
| `make report-hold-buffers`, `make report-worst-paths` | Hold buffers by class and stage, worst setup and hold paths per clock and mode |
| `make place` | The flow through detailed placement, with timing reports per mode |
| `make tech` | The seven-metal technology derived from the kit into build/tech |

Every result is built under `build/`, which is not committed. A stage runs again when the content of one of its inputs
or settings changes. THREADS (8) and CPU_LIST (7-14) pin the runs. The global-route stage runs its repair on one
thread, since at eight it gave one of two databases from the same input (record 019); runs 026 and 027 gave
byte-equal routed databases and views, and equal repair logs.
