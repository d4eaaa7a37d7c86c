# Semmering-SPU

Semmering-SPU is the subpicture overlay unit of the UHD disc-player SoC. It decodes one run-length coded graphics
object per frame from a 128-bit AXI4-Stream, scales it by 1x to 2x with a 3-tap horizontal and 2-tap vertical
polyphase filter, and blends it into 10-bit YCbCr 4:4:4 video at 3840x2160 and 120 Hz, one pixel per 1,075 MHz clock.
The block `spu` is implemented flat on ASAP7 with the metal stack cut at M7, in an L-shaped outline with seven SRAMs.

![Routed layout of ECO 1](runs/eco1-layout.png)

The picture shows ECO 1's final database from run 017 (made by `eco/eco_picture.py`): release 1.0's layout with the
SRAM columns in grey on the left of the long arm, standard cells in blue by density, keep-outs hatched, signal pins in
orange, and the 476 cells that ECO 1 added in red, around the register block and the position unit. Release 1.0's own
picture, from run 014, is runs/layout.png.

## Releases

**Release 1.1 is commit b7efc0f** (tag release-1.1), signed off. It is functional ECO 1 on release 1.0: the
UNDERFLOW_POS register at 0x038 and ID revision 0x02 (Semmering-SPU Interface, Register map), built as a patch of the
RTL, model and testbench (`eco/eco1.patch`) and a scripted ECO stage on release 1.0's final database (Specification,
Functional ECO 1), with the findings of release 1.0's review (Semmering-SPU Design Review, section Findings of the
review of release 1.0). In a fresh clone of b7efc0f with an empty build folder (run 023), `make signoff` ended
**SIGNOFF PASS** for release 1.0 (29 passed) and **SIGNOFF PASS** for ECO 1 (30 passed), with every own check passing
on both layouts, and on that build `signoff run signoff/spu.toml --release` ended **SIGNOFF PASS** (30 passed) and
`signoff run signoff/spu_eco1.toml --release` ended **SIGNOFF PASS** (31 passed) (record 020-024). The views
that it built are byte for byte the committed ones of both releases, and its figures equal those of run 015 (release
1.0) and run 017 (ECO 1).

That run needed a condition that the flow does not always meet. The global-route stage's timing repair
(`flow/groute.tcl`) gives one of two databases at eight threads, and only one holds release 1.0's netlist; the other
takes one buffer, `rebuffer4892`, to SLVT, and then both sign-offs fail `rebuilt` on the compressed netlist alone (run
019, record 019). Runs 020 to 024 were therefore watched after global route: runs 020, 021 and 022 held the SLVT
buffer and were stopped there, about 26 minutes in; runs 023 and 024 held release 1.0's, and run 024 was stopped in
ECO 1's sign-off to free cores for run 023's release runs. Of twenty eight-thread global-route databases made so far,
nine hold release 1.0's choice. To rebuild the release, read the master of `rebuffer4892` in
build/backend/groute.odb when the detailed-route stage starts, and start again from an empty build folder if it is
`BUFx6f_ASAP7_75t_SL`.

**Release 1.0 is commit 9576c2c** (tag release-1.0). In a fresh clone of that commit with an empty build folder (run
015), `make signoff` ended SIGNOFF PASS (29 checks passed) with every own check passing, and `signoff run
signoff/spu.toml --release` on that build ended **SIGNOFF PASS** (30 checks passed; frozen, antenna, levels and faults
not applicable), in the `func` and `shift` modes at SS, TT and FF (record 015). Its RTL is now locked, and its RTL,
flow scripts and constraints are unchanged at the head of main, so `make` rebuilds its database in those runs in which
the global-route repair makes release 1.0's choice (run 023 did; record 019). The views in views/ were written again
from run 015's layout at design commit 7916e60; they differ from the tagged ones only in the commit that their headers
name and, in the SDC, in a header line that says the derates on the SRAM cells are given in name order (`rebuilt` 16
of 16 against that build and against run 023's). write_sdc gives those lines in an order that changes from run to run,
so every SDC view now passes through `eco/sort_derates.py`.

The design sources of release 1.0 are those of commit f7165b4, at which run 014 first closed the block (record 014);
commit 9576c2c adds only its views and their `[[rebuilt]]` entries.

## Release 1.1 (ECO 1)

The figures of release 1.1 come from run 023 at commit b7efc0f (record 020-024), beside release 1.0's from run 015 at
commit 9576c2c. Run 023's sign-off figures equal those of run 017 at commit fb0fbcf in every entry of
runs/signoff.csv; the paths and counts that the sign-off report does not give (worst-path names, hold-buffer count,
the ECO stage's changes) are read from run 017's reports and run 023's logs (record 017, runs/017-eco1-figures.txt).

| Target | Specification | Release 1.0 (run 015) | Release 1.1 (run 023) | State of release 1.1 |
|---|---|---|---|---|
| Setup, `func` | 0 or more at SS, TT, FF | +8.6 SS, +147.3 TT, +205.7 FF ps | +3.5 SS (`u_blend.sof_1` to `u_position.realign_line[8]`), +144.9 TT, +203.6 FF ps | met |
| Hold, `func` | 0 or more | +11.1 SS, +13.7 TT, +7.4 FF ps | +11.6 SS, +13.2 TT, +3.8 FF ps (the new `clk_pix` to `clk_axil` path into `u_regs.underflow_first`) | met |
| Shift | 0 or more | hold +7.4 ps FF; worst shift path +2,783 ps | hold +11.6 SS, +13.2 TT, +7.4 FF ps; setup items as release 1.0 | met |
| Slew, capacitance | 320 ps at SS | met | 0 pins over, worst 315.4 ps | met |
| Cells added, resized, nets rerouted | at most 6,520, 300 and 11,100 (twice the estimate) | n/a | 476, 0, 1,688 (sign-off's counts; the stage routed 809 nets again) | within |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | n/a | sign-off `frozen` PASS, 190 swept gates and 49 new flip-flops listed | met |
| Views rebuilt | committed views equal the built ones | 16 of 16 | 16 of 16 once committed (views/eco1) | met |
| Clock-path slew | 80 ps at SS | 78.1 ps | 78.2 ps at SS (`u_position.active_clk`); `clk_pix` register skew 48.5 ps | met |
| IR | at most 3% | 2.21% VDD | 2.21% VDD, 2.11% VSS of 0.7 V | met |
| DRC, LVS, routing, grid | as release 1.0 | PASS as judged | PASS as judged (the same 258 rules and windows; 0 opens, 0 shorts) | met as judged |
| Bench, coverage, mutants of the patched bench | as release 1.0 | PASS | bench 17 of 17 (12 runs), coverage 99.9% and 98.6%, mutants 96.7% and 90% | met |
| Equivalence, RTL, gate simulation | PASS | PASS | `equiv` 8,316 of 8,316 registers, `rtl` PASS, `gatesim` 24 of 24 | met |
| Scan, reset, SLVT, utilization, stack | own checks | PASS | SCAN PASS (8,302 flip-flops, 1,182 shift cycles), XCHECK, VT 2.92%, UTIL 56.74%, STACK PASS | met |
| Shift view clocks every register | every register clocked | 7,134 of 8,274 unclocked (release 1.0's view) | 0 of 8,323 | met |
| Hold buffers | reported | 1,766 | 1,767 (one added) | reported |
| Power | reported | 42.41 mW at TT | 42.50 mW at TT | estimate |
| One-commit `make signoff` from an empty folder, both `--release` runs | SIGNOFF PASS | PASS (run 015) | PASS (run 023 at b7efc0f): `make signoff` 29 and 30 passed, `--release` 30 and 31 passed; runs 020 to 022 stopped after global route with the SLVT `rebuffer4892` | met |

## Release 1.0

### Targets

Every figure comes from run 015, the release run at commit 9576c2c, and equals run 014's at f7165b4: its whole
sign-off run and the project's own checks, unless the row names another source. The shift-mode path and the drop
against 0.63 V are read from run 015's sign-off reports.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup, `clk_pix` 1,075 MHz, `clk_axil` 537.5 MHz, `clk_fab` 800 MHz, SS with OCV | 930, 1,860, 1,250 ps, 3% setup uncertainty | +8.6 ps worst (func, SS); +147.3 TT, +205.7 FF | sign-off `slack` | met |
| Hold, SS, TT and FF | 8 ps uncertainty | +11.1 SS, +13.7 TT, +7.4 FF ps, the same in `shift` (removal +13.5 ps at TT in `shift`) | sign-off `slack` | met |
| Scan shift at 100 MHz | 10 ns | worst shift path `rst_pix_n` to `s_axis_tready`, +2,783 ps at SS (3 ns port budgets); scan-link hold +7.4 ps (FF). The setup item's +698.5 ps is the stream FIFO's word crossing, held to the 930 ps bound in both modes | sign-off `slack` (setup report of the `shift` mode) | met |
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
| Static IR drop | at most 3% per rail | 2.21% (15.5 mV) VDD, 2.11% (14.8 mV) VSS of 0.7 V; 2.46% and 2.35% of the slow corner's 0.63 V | sign-off `ir` | met |
| Strap share of M6 and M7 | reported beside the IR | M6 23.03%, M7 23.71% of the core's tracks | `make check-grid` | reported |
| DRC and LVS | clean | DRC: 0 violations in the 258 rules judged, on 79 of the die's 392 windows; 85,000 markers in 15 rules that stock blocks break too were not judged. LVS: the GDS's metal and vias traced to the cells' pins, 0 opens and 0 shorts; no device was extracted (the kit has no LVS deck) | sign-off `drc`, `lvs` | met as judged |
| Cells | about 50,000 | 51,134 after synthesis, H_TAPS = 3; 56,853 placed | synthesis, sign-off `placement` | met |
| Power | reported | 42.4 mW at TT on the bench workload, 32.8 mW of it in the SRAMs | sign-off `power` | estimate |

The SRAMs have typical timing views only, so paths through them and their power are estimates. The kit has one set of
extraction rules, so the SPEF of every corner is one extraction; the slow and fast corners take their RC from it with
the 5% net derates of the constraints.

### Verification

The sign-off runs of release 1.0 (run 015) gave the results in the following table, among the 30 checks that passed,
`rebuilt` and `record` included.

| Check | Result |
|---|---|
| lock | PASS, the locked limits with the die-area goal |
| design, bench | PASS; 12 bench runs (17 items) at release 1.0; the bench now holds the same tests in 11 runs, with `reset_min` at seeds 3 and 18 as runs of their own |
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
gives for each what no port can tell apart, and for mutant 15 the hazard of a second synchronizer stage that takes
its reset from a possibly metastable first stage. Release 1.0's sign-off ran twelve runs. Since then one run can hold
several tests, and the eleven runs of the base bench (16 items, `reset_min` at seeds 3 and 18 in runs of their own)
pass bench, coverage (99.9%, 98.5%) and mutants (96.7%, 90%), and gate-level simulation on release 1.0's netlists
(22 of 22 items, 25 minutes, on run 015's build). The test command `make ci` (`.ci/run`) passed on a fresh clone of commit
c94658b with an empty HOME in 12 minutes 48 seconds on seven cores, ECO 1's design and bench checks on the patched
copy included.

## Open items

ECO 1 and release 1.1:

- The global-route stage's timing repair (`flow/groute.tcl`) does not repeat at eight threads: from clock-tree
  databases with release 1.0's instances it gave release 1.0's instances and masters in nine of twenty runs and one
  more SLVT swap, of `rebuffer4892`, in eleven (records 019 and 020-024). A build with the SLVT buffer fails `rebuilt`
  on the compressed netlist in both configurations, so `make signoff` from an empty folder signs both releases off
  only in some runs; run 023 was the fourth of five tries. At one thread the stage repeats, byte for byte, with the
  other outcome, so running it so would change release 1.0's database; it is left as it is. signoff/pending holds no
  row for it: the sign-off fails a pending row whose item passes, and this item passes in some runs and fails in
  others.
- Inner makes in the ECO's folder run the flow's netlist to placement stages on the patched netlist again and write
  the timing models again, about 20 minutes lost each time; the views come out equal (record 017).
- The review found that `fab_reset_seen` and `object_abort` in the object buffers both sample the asynchronous fall of
  the pixel side's fabric reset, so they can resolve apart and lose the parser's abort (Semmering-SPU Testbench,
  section Mutants without a port test). The RTL of both releases has it; no release changes it yet.
- Mutant 15 still survives in release 1.1: the mutant check simulates the RTL without its assertions, so the new
  assertion `reset_asserts` does not catch it there, though it fails on the mutant in each bench run with a fabric
  reset.

Release 1.0, as it stands:

- The limiting setup paths are the pixel reset's fan-out from `u_pix_reset.stage2` to the line buffer's held words,
  19 cells with a third of the delay in wires (+8.6 ps at SS). A buffer tree for high-fanout nets was tried and not
  adopted (record 014).
- The clock-path slew of the gated tree `u_position.active_clk` is 78.1 ps at SS, 1.9 ps inside the 80 ps limit.
- Hold buffers: 1,766, against the aim of half of run 011's 3,318 (1,659); the largest classes are scan links (589)
  and `clk_axil` into `clk_pix` (587).
- The global-route stage's timing repair gave databases that differ in bytes between runs 014 and 015, with equal
  instances, parasitics, figures and views; the cause was not traced.
- Mutants 15, 91 and 111 survive; the testbench document gives what no port can tell apart, and the hazard of mutant 15.
- A top-level timer reads the video inputs' hold requirement up to 6.3 ps optimistic at SS, from its lumped load on
  the pin nets (integration notes, Hand-off views; measured on run 012's layout).
- The SRAM views are typical only, so paths and power through them are estimates. The kit has one set of extraction
  rules, so the three SPEF files are one extraction.
- DRC ran on 79 of the die's 392 windows, those that the sign-off draws, not on the whole die, and 85,000 markers in
  15 rules that stock blocks break too were not judged. LVS traced metal to the cells' pins and extracted no device.

## Layout of the repository

| Path | Content |
|---|---|
| doc/ | Specification (with the RTL freeze and the outline), interface, testbench, integration notes with the pin list, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| model/, tb/ | Reference model and self-checking testbench |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, the flow settings and the backend make rules (release 1.0's, unchanged) |
| eco/ | ECO 1: the patch of RTL, model and testbench, the ECO stage's scripts, its make rules, the shift-view writer and check, the SDC derate sorter, and the scripts of the records |
| scripts/ | The project's own checks and reports, their bad-input makers and report scripts |
| signoff/ | Sign-off configurations of release 1.0 (spu.toml) and ECO 1 (spu_eco1.toml), the locked limits; the IR-bound configuration and its generated feed points |
| views/ | The hand-off views that integration reads, release 1.0's in views/ and ECO 1's in views/eco1: LEF, Liberty per mode and corner, SDC per mode, compressed netlist |
| runs/ | Run table, run records, layout picture, runs/signoff.csv |

## Building

The flow needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs the design off.

| Command | Result |
|---|---|
| `make ci` | The test command: sign-off checks of lock, design, bench and mutants, ECO 1's design and bench checks on the patched copy, the flow through global placement with the floorplan and constraint checks, and the early sign-off of that database |
| `make signoff` | Release 1.0: every stage from synthesis to the GDS and the hand-off views, the whole sign-off run (figures to runs/signoff.csv), the project's layout and view checks and each check's self-test on a bad input (115 minutes on eight threads in run 014); then ECO 1 as `make eco1-signoff` does |
| `make eco1-signoff` | ECO 1 on release 1.0's final database: the patched copy and its synthesis, the ECO stage, GDS and views under build/eco1, the sign-off run of signoff/spu_eco1.toml and the own checks of the ECO's layout |
| `make eco1-src`, `make eco1-synth`, `make eco1-final` | The patched copy of the sources, its synthesis, the ECO stage |
| `signoff run signoff/spu.toml --release` | After `make signoff`, the release run: every check with nothing open, the committed views against the ones just built, the figures against runs/signoff.csv |
| `make views` | GDS, LEF abstract with the notch, late and early Liberty per mode and corner (one session each, no driving-cell delay), final netlist, SPEF per corner and SDC per mode, in build/backend/views |
| `make views-commit` | The view checks, then the LEF, Liberty, SDC and compressed netlist copied into views/ |
| `make pin-table LAYOUT_RUN=NNN` | The integration notes' pin list from the LEF |
| `make ir-bounds` | The sign-off IR check with landing points 100 um apart and with an edge feed, beside the 50 um figure |
| `make report-hold-buffers`, `make report-worst-paths` | Hold buffers by class and stage, worst setup and hold paths per clock and mode |
| `make place` | The flow through detailed placement, with timing reports per mode |
| `make tech` | The seven-metal technology derived from the kit into build/tech |

Every result is built under `build/`, which is not committed. A stage runs again when the content of one of its inputs
or settings changes. THREADS (8) and CPU_LIST (7-14) pin the runs. Results repeat at a fixed thread count in every stage but global
route, whose timing repair at eight threads gives one of two databases (record 019). Only one of them rebuilds
release 1.0's netlist: when the detailed-route stage starts, read the master of `rebuffer4892` in
build/backend/groute.odb, and if it is `BUFx6f_ASAP7_75t_SL`, stop and start again from an empty build folder
(record 020-024).
