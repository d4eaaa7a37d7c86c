# Semmering-SPU

Semmering-SPU is the subpicture overlay unit of the UHD disc-player SoC. It decodes one run-length coded graphics
object per frame from a 128-bit AXI4-Stream, scales it by 1x to 2x with a 3-tap horizontal and 2-tap vertical
polyphase filter, and blends it into 10-bit YCbCr 4:4:4 video at 3840x2160 and 120 Hz, one pixel per 1,075 MHz clock.
The block `spu` is implemented flat on ASAP7 with the metal stack cut at M7, in an L-shaped outline with seven SRAMs.

![Routed layout](runs/layout.png)

The picture shows the final database of run 014 (made by `scripts/layout_picture.py`), whose netlist and views release
1.0's build wrote again: the SRAM columns in grey on the left of the long arm, standard cells in blue by density,
keep-outs hatched (the notch at the upper right, and the halos around the SRAMs), and signal pins in orange on the
left and bottom edges.

**Release 1.0 is commit 9576c2c.** In a fresh clone of that commit with an empty build folder (run 015), `make
signoff` built every stage from synthesis to the GDS and the hand-off views, ran the whole sign-off, the project's own
layout and view checks and each check's self-test, and ended SIGNOFF PASS (29 checks passed) with every own check
passing; `signoff run signoff/spu.toml --release` on that build then ended **SIGNOFF PASS** (30 checks passed;
frozen, antenna, levels and faults not applicable), in the `func` and `shift` modes at SS, TT and FF (record 015). The
views that this build wrote equal the committed ones in views/ byte for byte (`rebuilt`).

The design sources of the release are those of commit f7165b4, at which run 014, one `make signoff` from an empty
build folder, first closed the block with every own check passing (record 014); commit 9576c2c adds only its views
and their `[[rebuilt]]` entries. Run 015 gave every figure of run 014 again.

## Targets

Every figure comes from run 015, the release run at commit 9576c2c, and equals run 014's at f7165b4: its whole
sign-off run and the project's own checks, unless the row names another source.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup, `clk_pix` 1,075 MHz, `clk_axil` 537.5 MHz, `clk_fab` 800 MHz, SS with OCV | 930, 1,860, 1,250 ps, 3% setup uncertainty | +8.6 ps worst (func, SS); +147.3 TT, +205.7 FF | sign-off `slack` | met |
| Hold, SS, TT and FF | 8 ps uncertainty | +11.1 SS, +13.7 TT, +7.4 FF ps (`shift` TT +13.5) | sign-off `slack` | met |
| Scan shift at 100 MHz | 10 ns | setup +698.5 ps (SS), hold +7.4 ps (FF) | sign-off `slack` | met |
| Port budgets | video 420/370 ps, stream 625, registers 930 | constrained as specified; port skew at most 45.0 ps in `func` (93 allowed for `clk_axil`) | sign-off `sdc`, `constrained`, `clocks` | met |
| Clock-path slew | 80 ps at SS (specification, Clock trees) | 78.1 ps at SS, 72.9 TT, 74.5 FF | `make check-clock-tree` | met |
| `clk_pix` register skew | well under 100 ps | 48.9 ps at SS, the reset synchronizers' last stages aside (clocked 99 ps early on purpose); sign-off clock skew with them 136.6 ps | `make check-clock-tree`, sign-off `clocks` | met |
| Hold buffers | aim: half of run 011's 3,318 | 1,766 (26 on SRAM inputs, against 1,892 in run 011) | `make report-hold-buffers` | aim not reached: 53% of run 011's count (run 012 had 1,694) |
| Video latency | at most 7 cycles | 6 | bench run workload | met |
| Decode of a worst-case line | 1,920 of 3,920 cycles | 1,920 | bench run workload | met |
| Parser code-boundary update | one cycle | one cycle by design (specification, section Units); the loop's paths meet the 930 ps setup above | sign-off `slack`, bench | met |
| SLVT share | at most 28% | 2.94% of 56,851 cells | `make check-vt` | met |
| Full scan and clock gating | every flop | 8,253 flops in 16 chains, each shifted through; 186 clock gates | `make check-scan`, synthesis report | met |
| Outline | L, 2:1 box, upper-right quarter notched | 139.32 x 278.64 um die (38,820 um2, goal at most 38,821), notch x 69.66 to 139.32, y 139.32 to 278.64 | sign-off `goals`, CI floorplan check | met, frozen |
| Starting utilization | 53% | 52.8% over the 28,330 um2 L at RTL freeze (run 011); 56.6% at the end | floorplan, `make check-utilization` | met |
| Pins | video left, stream and registers bottom, none on the notch | as specified; the LEF abstract's pins checked on the left and bottom edges | CI floorplan check, `make check-abstract` | met |
| Layers | signals M2 to M7, nothing on M8, M9, V7, V8 | stack proof passes on the final database and GDS | `make check-stack-final` | met |
| Static IR drop | at most 3% per rail | 2.21% (15.5 mV) VDD, 2.11% (14.8 mV) VSS | sign-off `ir` | met |
| Strap share of M6 and M7 | reported beside the IR | M6 23.03%, M7 23.71% of the core's tracks | `make check-grid` | reported |
| DRC and LVS | clean | 0 violations judged; LVS traced to the cells' pins | sign-off `drc`, `lvs` | met |
| Cells | about 50,000 | 51,134 after synthesis, H_TAPS = 3; 56,853 placed | synthesis, sign-off `placement` | met |
| Power | reported | 42.4 mW at TT on the bench workload, 32.8 mW of it in the SRAMs | sign-off `power` | estimate |

The SRAMs have typical timing views only, so paths through them and their power are estimates. The kit has one set of
extraction rules, so the SPEF of every corner is one extraction; the slow and fast corners take their RC from it with
the 5% net derates of the constraints.

## Verification

The sign-off runs of release 1.0 (run 015) gave the results in the following table, among the 30 checks that passed,
`rebuilt` and `record` included.

| Check | Result |
|---|---|
| lock | PASS, the locked limits with the die-area goal |
| design, bench | PASS; 12 bench runs (17 items) |
| coverage | PASS, 99.9% of lines and 98.5% of branches |
| mutants | PASS, 96.7% caught overall and 90% in control logic |
| gatesim | PASS, the bench on the synthesized and the final netlist from three random starts and from all ones |
| equiv, rtl | PASS, final netlist against the synthesized one (8,267 of 8,267 registers proved) and against the RTL (8,278 of 8,284 registers proved, 6 of 25,693 compare points on 64 random runs of 20,000 cycles), with `scan_en` at 0 |
| crossings, structure | PASS |
| slack, clocks, electrical | PASS in both modes at SS, TT and FF |
| ir, grid, drc, lvs, routing | PASS |

The project's own checks on the final layout of run 015 all passed, as they had on run 014: stack proof, clock-tree
slew in every mode and corner, SLVT share, utilization over the L, scan shift through all 16 chains in Icarus, the
four-state reset check, the grid report, the hold-buffer and worst-path reports, the LEF abstract, and the timing
models in both modes at SS, TT and FF (within 0.001 ps of flat timing). Every self-test failed on its bad input, as it
must.

The bench checks every ready and valid output from a reset's falling edge, with masters holding valid across it; the
check failed on the RTL before commit eb3968d. Its commit-point sweep of a fabric reset found a parser fault, mended
in be56de4 (Semmering-SPU Testbench, section Faults found). Mutants 15, 91 and 111 survive; the testbench document
argues for each why no port can tell it from the design. Bench run `reset_min` runs seeds 3 and 18 as reseeded
trials, and all twelve runs pass. The test command `make ci` (`.ci/run`) passed on a fresh clone of commit 575ba1e
with an empty HOME in 8 minutes 14 seconds.

## Open items

Nothing in the sign-off is open: release 1.0 passed every check with `--release`. What the release leaves open, or
rests on estimates:

- The limiting setup paths are the pixel reset's fan-out from `u_pix_reset.stage2` to the line buffer's held words,
  19 cells with a third of the delay in wires (+8.6 ps at SS). A buffer tree for high-fanout nets was tried and not
  adopted (record 014).
- The clock-path slew of the gated tree `u_position.active_clk` is 78.1 ps at SS, 1.9 ps inside the 80 ps limit.
- Hold buffers: 1,766, against the aim of half of run 011's 3,318 (1,659); the largest classes are scan links (589)
  and `clk_axil` into `clk_pix` (587).
- The global-route stage's timing repair gave databases that differ in bytes between runs 014 and 015, with equal
  instances, parasitics, figures and views; the cause was not traced.
- Mutants 15, 91 and 111 survive; the testbench document gives for each the argument that no port can tell it apart.
- A top-level timer reads the video inputs' hold requirement up to 6.3 ps optimistic at SS, from its lumped load on
  the pin nets (integration notes, Hand-off views; measured on run 012's layout).
- The SRAM views are typical only, so paths and power through them are estimates. The kit has one set of extraction
  rules, so the three SPEF files are one extraction.
- DRC ran on 79 of the die's 392 windows, those that the sign-off draws, not on the whole die.

## Layout of the repository

| Path | Content |
|---|---|
| doc/ | Specification (with the RTL freeze and the outline), interface, testbench, integration notes with the pin list, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| model/, tb/ | Reference model and self-checking testbench |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, the flow settings and the backend make rules |
| scripts/ | The project's own checks and reports, their bad-input makers and report helpers |
| signoff/ | Sign-off configuration and locked limits; the IR-bound configuration and its generated feed points |
| views/ | The hand-off views of release 1.0 that integration reads: LEF, Liberty per mode and corner, SDC per mode, compressed netlist |
| runs/ | Run table, run records, layout picture, runs/signoff.csv |

## Building

The flow needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs the design off.

| Command | Result |
|---|---|
| `make ci` | The test command: sign-off checks of lock, design, bench and mutants, the flow through global placement with the floorplan and constraint checks, and the early sign-off of that database |
| `make signoff` | Every stage from synthesis to the GDS and the hand-off views, the whole sign-off run (figures to runs/signoff.csv), the project's layout and view checks and each check's self-test on a bad input (115 minutes on eight threads in run 014) |
| `signoff run signoff/spu.toml --release` | After `make signoff`, the release run: every check with nothing open, the committed views against the ones just built, the figures against runs/signoff.csv |
| `make views` | GDS, LEF abstract with the notch, late and early Liberty per mode and corner (one session each, no driving-cell delay), final netlist, SPEF per corner and SDC per mode, in build/backend/views |
| `make views-commit` | The view checks, then the LEF, Liberty, SDC and compressed netlist copied into views/ |
| `make pin-table LAYOUT_RUN=NNN` | The integration notes' pin list from the LEF |
| `make ir-bounds` | The sign-off IR check with landing points 100 um apart and with an edge feed, beside the 50 um figure |
| `make report-hold-buffers`, `make report-worst-paths` | Hold buffers by class and stage, worst setup and hold paths per clock and mode |
| `make place` | The flow through detailed placement, with timing reports per mode |
| `make tech` | The seven-metal technology derived from the kit into build/tech |

Every result is built under `build/`, which is not committed. A stage runs again when the content of one of its inputs
or settings changes. THREADS (8) and CPU_LIST (7-14) pin the runs; results repeat at a fixed thread count.
