# Semmering-SPU

Semmering-SPU is the subpicture overlay unit of the UHD disc-player SoC. It decodes one run-length coded graphics
object per frame from a 128-bit AXI4-Stream, scales it by 1x to 2x with a 3-tap horizontal and 2-tap vertical
polyphase filter, and blends it into 10-bit YCbCr 4:4:4 video at 3840x2160 and 120 Hz, one pixel per 1,075 MHz clock.
The block `spu` is implemented flat on ASAP7 with the metal stack cut at M7, in an L-shaped outline with seven SRAMs.

![Routed layout of release 1.2](runs/layout.png)

The picture shows release 1.2's final database from run 026 (made by `scripts/layout_picture.py`): the SRAM columns
in grey on the left of the long arm, standard cells in blue by density, keep-outs hatched and signal pins in orange.

## Releases

**Release 1.2 passes sign-off, and its one-commit procedure is open in two steps.** Its layout comes from the design
sources of commit 4c28759. Run 027 went from an empty build folder in a fresh clone through every stage and wrote
views byte for byte equal to the committed ones (run 026's); the sign-off run of its `make signoff` ended **SIGNOFF
PASS** (29 passed; frozen, antenna, levels, faults and record not applicable), and `signoff run signoff/spu.toml
--release` on its build ended **SIGNOFF PASS** (30 passed; frozen, antenna, levels and faults not applicable; record 025-027). Every own check of its layout passed, and every self-test
failed on its bad input, as it must. Two steps of the procedure are not met: the run's checkout was moved during the
run from f1d243d to 34d9a25 and 49ef0f9, commits that change only the testbench, documents, views and records, and
`make signoff` was stopped when its self-tests began, because the shift-view self-test's inner make rebuilds every
flow stage (open items); the self-tests and the reset-crossing check then ran one by one on the same build, the
shift-view self-test without the rule's `-o` flags. No release tag is set for it yet. The next step is a one-commit
run with that rule mended.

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

What integration sees change is in the integration notes (section Resets): `s_axis_tready` now falls at a `clk_fab`
edge after `rst_pix_n`, so the timing views have no arc from `rst_pix_n` to it, and the palette gate's edges in a
pixel reset moved by one `clk_axil` edge.

**Release 1.1 is commit b7efc0f** (tag release-1.1), signed off in run 023: functional ECO 1 on release 1.0's final
database, the UNDERFLOW_POS register at 0x038 and ID revision 0x02 (record 020-024). Its patch, ECO stage scripts and
make rules stay in eco/ and run at that commit; the sources at the head hold the patch applied (commit 2c37c79), and
the rules of its SDC views and its shift-view check moved into the flow (flow/backend.mk, flow/shift_view.mk).
`signoff/spu_eco1.toml` is its sign-off configuration, and views/ at that commit hold its views in views/eco1.

**Release 1.0 is commit 9576c2c** (tag release-1.0), signed off in run 015 (record 015).

## Release 1.2

### Targets

Every figure comes from run 026, the layout of release 1.2 (design commit 4c28759): its whole sign-off run and the
project's own checks, unless the row names another source. Run 027's final database and views equal run 026's byte for byte, and its sign-off figures equal run 026's in every entry (runs/027-signoff-excerpt.txt). Release 1.1's figures are those of run 023
at commit b7efc0f.

| Target | Specification | Release 1.2 (run 026) | Release 1.1 (run 023) | State |
|---|---|---|---|---|
| Setup, `clk_pix` 1,075 MHz, `clk_axil` 537.5 MHz, `clk_fab` 800 MHz, SS with OCV | 930, 1,860, 1,250 ps, 3% setup uncertainty | +16.7 ps worst (func, SS; `u_pix_reset.stage2` to `u_tap_window0.palette_address[3]`); +179.8 TT, +255.9 FF | +3.5 SS, +144.9 TT, +203.6 FF | met |
| Hold, SS, TT and FF | 8 ps uncertainty | +13.4 SS, +11.9 TT, +7.8 FF ps (`vid_in_cr[6]` into the blender at FF), the same in `shift`; removal +16.6 ps at FF in `shift` | +11.6 SS, +13.2 TT, +3.8 FF | met |
| Scan shift at 100 MHz | 10 ns | worst shift setup +697.5 ps at SS (the stream FIFO's word crossing, held to the 930 ps bound); worst shift output +3,042 ps (`rst_fab_n` to `s_axis_tready`); scan-link hold +12.9 ps at SS, +9.7 ps at FF in the delivered shift view | +698.5 ps; scan-link hold +7.4 ps | met |
| Port budgets | video 420/370 ps, stream 625, registers 930 | constrained as specified; port skew at most 16.0 ps (`clk_pix`), 89.6 (`clk_axil`, 93 allowed), 11.4 (`clk_fab`) at SS | as release 1.0 | met |
| Slew, capacitance | 320 ps at SS | 0 pins over, worst 298.5 ps; 13.7 of 23.0 fF | 0 pins over, 315.4 ps | met |
| Clock-path slew | 80 ps at SS (specification, Clock trees) | 73.3 ps at SS, 67.5 TT (`clk_pix`); 55.7 ps at TT in sign-off `clocks` | 78.2 ps | met |
| `clk_pix` register skew | well under 100 ps | 56.3 ps at SS, the reset synchronizers' last stages aside (clocked about 78 ps early on purpose) | 48.5 ps | met |
| Hold buffers | aim: half of run 011's 3,318 | 1,711 (135 on SRAM inputs, 550 scan links, 520 `clk_pix`/`clk_axil`) | 1,767 | aim not reached: 52% of run 011's count |
| Video latency, decode of a worst-case line | at most 7 cycles; 1,920 of 3,920 cycles | 6; 1,920 (and 1,920 with lines that wait for a free line buffer, bench test `decode_wait`) | 6; 1,920 | met |
| SLVT share | at most 28% | 3.20% of 56,995 cells | 2.92% | met |
| Full scan and clock gating | every flop | 8,353 flops in 16 chains, each shifted through (1,172 shift cycles); 186 clock gates | 8,302 flops, 1,182 cycles | met |
| Outline, pins, layers | frozen outline and pins; signals M2 to M7 | 139.32 x 278.64 um die (38,820 um2, goal at most 38,821); LEF abstract checked; stack proof on the final database and GDS | unchanged | met, frozen |
| Starting utilization | 53% | 53.1% over the frozen 28,330 um2 L (51,571 cells after synthesis, H_TAPS = 3); 56.78% at the end | 52.8% at RTL freeze; 56.74% | met within the floorplan check's two points |
| Static IR drop | at most 3% per rail | 2.21% (15.5 mV) VDD, 2.11% (14.8 mV) VSS of 0.7 V | the same | met |
| DRC and LVS | clean | DRC: 0 violations in the 258 rules judged, on 79 of the die's 392 windows; 85,255 markers in 15 rules that stock blocks break too were not judged. LVS: metal and vias traced to the cells' pins, 0 opens of 57,270 nets, 0 shorts; no device extracted (the kit has no LVS deck) | the same rules and windows | met as judged |
| Bench, coverage, mutants | PASS | 12 runs, 17 items; coverage 99.94% of lines and 98.68% of branches; mutants 96.7% (29 of 30) and 95% in control logic (19 of 20), survivors 16 and 91 | 99.9%, 98.6%; 96.7%, 90% | met |
| Equivalence, RTL, gate simulation | PASS | `equiv` 8,367 of 8,367 registers; `rtl` 8,383 of 8,389 registers proved, 6 of 25,992 compare points on 64 random runs of 20,000 cycles; `gatesim` 24 of 24 | 8,316 of 8,316; PASS; 24 of 24 | met |
| Reset crossings (own check) | every synchronizer output enters running logic through one register, or has a written reason | RESET CROSSINGS PASS: 7 accepted with reasons (five AXI4-Lite readies and valids, `s_axis_tready` with `rst_fab_n`, `u_parser.remaining`); 41 findings on release 1.1's RTL | 41 findings | met |
| Shift view clocks every register | every register clocked | 0 of 8,374 unclocked, 8,353 scan inputs timed, at SS and FF | 0 of 8,323 | met |
| Power | reported | 42.19 mW at TT on the bench workload | 42.50 mW | estimate |
| One-commit `make signoff` from an empty folder, `--release` run | SIGNOFF PASS | run 027: `make signoff`'s sign-off SIGNOFF PASS (29 passed), `--release` SIGNOFF PASS (30 passed); checkout moved to later commits that change no design source, and `make signoff` stopped at its self-tests, which passed one by one | PASS (run 023) | sign-off met; procedure open |

The SRAMs have typical timing views only, so paths through them and their power are estimates. The kit has one set of
extraction rules, so the SPEF of every corner is one extraction; the slow and fast corners take their RC from it with
the 5% net derates of the constraints.

### Verification

The repairs of release 1.2 each have a bench test that failed on release 1.1's RTL and passes on the repaired one
(Semmering-SPU Testbench): `hidden_window`, `late_objects`, `commit_request`, `decode_wait`, `decode_reset_pix` and
`decode_reset_axil`. The reset-crossing repairs are judged by `make check-reset-crossings`, which fails on release
1.1's RTL with 41 findings and passes on release 1.2's with seven written reasons. A simulation without delays cannot
show those faults, so no bench test stands for them. The bench's check of `s_axis_tready` after a pixel reset now
allows the first or second `clk_fab` edge after the fall, and failed on a copy of the stream slave that keeps the
port high one edge longer.

The test command `make ci` (`.ci/run`) passed on a fresh clone of commit f1d243d with an empty HOME in 1,063 s
(17 min 43 s) on seven cores: lock (not applicable in a clone without the locked set beside it; `signoff lock` passes
in the working checkout), design, bench, mutants and coverage on the RTL that ships, the flow through global
placement with the floorplan and constraint checks, the early sign-off, and the reset-crossing check with its
self-test.

## Open items

- Release 1.2's one-commit procedure is open (section Releases). The shift-view self-test's inner make, which
  with `-o` for the final database and the synthesized netlist rebuilt every flow stage under GNU Make 4.4.1 (run
  026), now runs without `-o`, as run 027 ran it by hand. That change and the repairs of OBJ_ERROR after late frames
  and of UNDERFLOW_POS.LINE through a pixel reset need a new layout, so the figures below are from run 026 and are
  not yet those of the RTL at the head.
- Hold buffers: 1,711 against the aim of half of run 011's 3,318 (1,659); the largest classes are scan links (550)
  and `clk_pix` into `clk_axil` (520).
- Mutants 16 and 91 survive: the testbench document gives what no port can tell apart, and for mutant 16 the hazard of
  a second synchronizer stage without its asynchronous clear, which the assertion `reset_asserts` catches in
  simulations with assertions.
- No bench run accepts an object's first or last beat at the `clk_fab` edge where `s_axis_tready` falls after a pixel
  reset; the one beat accepted there in the bench is inside an object.
- ID.REVISION stays 0x02, as in release 1.1, so software cannot tell the two releases apart by it.
- The bench's runs take 42 to 52 s together, over the sign-off's 40 s guide, which makes gate-level simulation (40
  minutes in run 026) and mutants slow.
- The global-route databases of runs 026 and 027 differ in bytes, with equal logs, and their routed databases are
  equal byte for byte; the cause of the byte difference was not traced.
- A top-level timer reads the video inputs' hold requirement up to 6.3 ps optimistic at SS, from its lumped load on
  the pin nets (integration notes, Timing models; measured on run 012's layout, not again on release 1.2's).
- The SRAM views are typical only, so paths and power through them are estimates. The kit has one set of extraction
  rules, so the three SPEF files are one extraction.
- DRC ran on 79 of the die's 392 windows, those that the sign-off draws, not on the whole die, and 85,255 markers in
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
| `make signoff` | Every stage from synthesis to the GDS and the hand-off views, the whole sign-off run (figures to runs/signoff.csv), the project's layout, view and reset-crossing checks and each check's self-test on a bad input (4 hours 21 minutes to the end of the layout checks on seven cores for eight threads in run 026). Its shift-view self-test rebuilds every flow stage (open items), so it does not end in useful time |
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
thread, since at eight it gave one of two databases from the same input (record 019); runs 026 and 027 gave byte-equal routed databases and views, and equal repair logs.
