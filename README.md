# Semmering-SPU

Semmering-SPU is the subpicture overlay unit of the UHD disc-player SoC. It decodes one run-length coded graphics
object per frame from a 128-bit AXI4-Stream, scales it by 1x to 2x with a 3-tap horizontal and 2-tap vertical
polyphase filter, and blends it into 10-bit YCbCr 4:4:4 video at 3840x2160 and 120 Hz, one pixel per 1,075 MHz clock.
The block `spu` is implemented flat on ASAP7 with the metal stack cut at M7, in an L-shaped outline with seven SRAMs.

![Placed layout](runs/layout.png)

The picture shows the placed database of run 006 (made by `scripts/layout_picture.py`): the SRAM columns in grey on
the left of the long arm, standard cells in blue by density, keep-outs hatched (the notch at the upper right, and the
halos around the SRAMs), and signal pins in orange on the left and bottom edges.

The design is **not signed off**. The state of each target is given below, with the run that measured it.

## Targets

Timing figures come from run 006 (commit e405ac6, clock trees built, global-route parasitics), the others from the run that the row names.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup, SS, func, every clock | 930, 1,860, 1,250 ps | +5.6 ps worst, after global route | 006 | open: not yet extracted from a routed layout |
| Hold, SS and FF, func | 8 ps uncertainty | +10.0 ps worst, after global route | 006 | open: not yet extracted from a routed layout |
| Scan shift, 100 MHz | 10 ns | +770.5 ps or more after placement, ideal clocks | 003 | open: not routed |
| Cells at first synthesis | about 50,000 | 50,373 at H_TAPS = 3 | 001 | met |
| SLVT share | at most 28% | 0.43% after placement | 002 | open: final netlist |
| Starting utilization | 53% over the L | 52.8% | 003 | met |
| Decode of a worst-case line | at most 1,920 cycles | 1,920 for both kinds of line (bench run workload) | bench | met |
| Video latency | at most 7 cycles | 6 (bench run workload) | bench | met |
| Static IR drop | at most 3% per rail | not measured | | open |
| DRC and LVS on the reduced stack | clean | not run | | open |
| No shape on M8, M9, V7, V8 | none | proof passes on the routed database and its GDS | 006 | met for run 006 |

## Verification

The sign-off checks of the function were run with `signoff run signoff/spu.toml --only lock,design,bench,coverage,mutants`
at commit 79e4fda, and design, bench and mutants again at commit d9843b1, which added tests for surviving mutants. The
results are given in the following table, the mutant figures from the second run.

| Check | Result |
|---|---|
| design | PASS, 14 of 14 items |
| bench | PASS, 12 runs (17 items), about 20 s of simulation |
| coverage | PASS, 90% of lines and branches reached |
| mutants | PASS, 29 of 30 caught overall and 18 of 20 in control logic |
| crossings | PASS on the placed netlist of run 003 (`--only crossings` with the placed database) |
| structure | 5 of 7 items passed on the netlist of run 002; the failing items were the three scan ports that the stitcher then left unused, which run 003 now connects; not run again since |

## Open items

- No whole sign-off run has been made, so the block is not signed off. Clock trees and global route meet timing at the
  router's estimate, and the detailed route of that database converged to no marker (run 006), where an earlier
  snapshot had stalled at 234 markers at the SRAM pin edges (run 005). Its GDS passed the stack proof. Timing
  extracted from the routed layout, the hand-off views, `make signoff` and the project's other routed-layout checks
  have not been run on it.
- A palette write answered less than about 10 `clk_pix` cycles before the first pixel of the window's first line can
  leave that line's first samples in the old colours, where the interface specification (section 3.4) says the line
  is looked up again. Bench run `palette` shows it with `+seed=55`, `59` and `86`; seeds 1 to 24 pass. The RTL fault is
  open.
- Three mutants survive. Mutant 111 (an expander write at a word-aligned line end) writes only pixels at or past the
  line's decoded length, which are transparent by rule, so no port shows it. Mutants 15 (the fabric reset reaching the
  pixel side one cycle later) and 91 (a skip of more than one window line) change behaviour that the specification
  does not fix to the cycle, so no test can tell them apart yet.
- The clock tree stage inserts about 7,700 hold buffers (run 006), mostly on SRAM inputs and on scan connections
  between gated and free branches of the trees.
- The outline is still derived from each synthesis; RTL freeze, which fixes it, has not been declared.
- The power grid adds M5 straps to the plan's M6 and M7 straps (Semmering-SPU Design Review, section 3), and its IR
  drop at the SoC's landing points has not been measured.

## Layout of the repository

| Path | Content |
|---|---|
| doc/ | Specification, interface, integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| model/, tb/ | Reference model and self-checking testbench |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| scripts/ | The project's own checks and report helpers |
| signoff/ | Sign-off configuration, locked limits, open items |
| runs/ | Run table, run records, layout picture |

## Building

The flow needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs the design off.

| Command | Result |
|---|---|
| `make ci` | The test command: sign-off checks of lock, design, bench and mutants, the flow through global placement with the floorplan and constraint checks, and the early sign-off of that database |
| `make place` | The flow through detailed placement, with timing reports per mode |
| `make tech` | The seven-metal technology derived from the kit into build/tech |

Every result is built under `build/`, which is not committed.
