# pencader-dmttx

dmttx is the transmit DSP of one DMT optical lane: a 32-bit AXI4-Stream
input, a QAM mapper with a tone table of eight loading profiles, Hermitian
packing of two real symbols into one 256-point complex IFFT in two radix-16
passes, a 16-sample cyclic prefix and an 8-bit DAC port that carries eight
samples a cycle (9 GS/s). It is one flat block of 212 x 133 um in ASAP7 with
fourteen register-file macros and full scan in four staggered shift groups,
closed at 1.125 GHz (SS, 0.63 V, 100 C).

![dmttx after routing](runs/final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register datasheet [doc/interface.rst](doc/interface.rst), the
review of the plan [doc/design_review.rst](doc/design_review.rst), and the
integration notes [doc/integration.rst](doc/integration.rst).

## Status

The block is signed off: `make signoff` from a clean checkout of commit
2ca6295 gave SIGNOFF PASS in func, shift and capture at SS, TT and FF, and
every own check passed (run signoff-03, which repeated the figures of run
signoff-02 on commit 7b3ec0d to the last digit). The RTL is frozen at
7b3ec0d, with the outline of 212.112 x 132.570 um. The figures below are
from run signoff-02 and its record, `runs/signoff.csv`.

Points to note:

- The build is at four complex points a cycle. The RTL and the flow also
  build at two (51,717 cells against 67,243), which the plan would pick as
  nearer to 50,000 cells, but that halves the throughput against the locked
  goals. Run signoff-01 records the full sign-off at two, open only on those
  goals.
- The bumps are taken at (12.5 + 50i, 12.5 + 50j) um from the die's corner
  rather than the plan's 25 um offset, so that three rows fall on the die.
- The register-file macros stand in the GDS as empty cells with their
  outline, as the kit's own merge leaves them, because the kit's 128x64
  abstract puts pins 24 nm from its own supply stripes.
- Timing and power through the macros rest on typical-only views with a 10%
  derate, so they are estimates. The DRC deck samples 62 of 308 windows.
- Five mutants survive (27 of 30 and 18 of 20 caught, above the bars). Two
  act only in scan shift, which the functional bench holds off: an inverted
  clock on the register tree's group-0 gate and a stuck shift-phase bit. One
  merges two events in the status crossing, which the interface datasheet
  allows. Two (the mapper's fire condition for one field, and an early-valid
  flag of the pass-1 engine) change no output in the bench's traffic; they
  were not analysed further.

Nothing is open in `signoff/pending`.

## Targets

The following table gives each target of the specification against its
measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 888.8 ps, 27 ps setup uncertainty, 5% OCV | worst setup slack +19.4 ps, all modes at SS, TT, FF | signoff-02 |
| hold at SS and FF, func, shift, capture | 8 ps uncertainty | worst hold slack +7.3 ps | signoff-02 |
| I/O budgets | stream 355/400 ps, DAC 445 ps, register 4 ns | met (sdc and slack checks) | signoff-02 |
| core clock insertion | at most 350 ps | 340.7 ps SS, 204.7 ps FF | signoff-02 clock check |
| core clock skew | at most 80 ps | 31.3 ps SS, 22.6 ps FF | signoff-02 clock check |
| shift stagger | at least 1.0 ns | 4.88 ns SS, 4.93 ns FF | signoff-02 clock check |
| scan chains | 16 in 4 groups, within 2% | 765 to 766 cells (0.13%), 5 lockup latches | signoff-02 floorplan check |
| static IR, workload | 3% at 1.25 times (2.4% at 1.0) | VDD 2.12%, VSS 2.09% at 1.0 | signoff-02 |
| static IR, shift with random fill | 3% at 1.25 times | VDD 0.174%, VSS 0.139% | signoff-02 shift IR check |
| SLVT share | at most 32% of cells | 12.4% | signoff-02 clock check |
| hold buffers | under 10% of cell area | 4.2% | signoff-02 clock check |
| latency, last word to first prefix beat | at most 184 cycles | 174 cycles, every pair | signoff-02 bench |
| throughput | 34 cycles a symbol | 34 | signoff-02 bench |
| size | about 50,000 cells, at most 100,000 | 66,697 synthesized, 75,853 placed | signoff-02 |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 | signoff-02 |

## Build and test

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python with NumPy and the ASAP7 platform of the installed flow
scripts (`$FLOW_HOME/platforms/asap7`), besides the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names, with the step that each one runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, sign-off of sources, bench, coverage and mutants, flow through placement, equivalence, early sign-off, floorplan and reset checks |
| `make` | synthesis to GDS and views, with the clock check |
| `make signoff` | the whole flow from a clean checkout, `signoff run signoff/dmttx.toml` and the own checks |
| `make own_checks` | equivalence, four-state reset check, scan shift simulation, clock, floorplan and shift IR checks |
| `make POINTS=2 ...` | the same at two points a cycle |

The folder `build/` may be a link to a cache; every result is rebuilt from
committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block; `rtl/macros/` holds the register-file models |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | testbench, generated cases with their generator, model tests |
| `constraints/` | SDC of the modes func, shift and capture, and of the flow |
| `flow/`, `tools/` | layout flow by stage, and the tool layer |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, clocking, scan, power, integration, review |
| `runs/` | run table, run records, recorded sign-off figures, pictures |
