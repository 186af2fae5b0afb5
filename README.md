# bva: BGA void analyzer

bva is the ball-grid-array void analyzer of an inline X-ray joint-inspection processor. It takes a 64x64-pixel region of interest around each solder ball over a 64-bit AXI4-Stream (two pixel words a beat, at 50 MHz), corrects it for dark offset and gain, finds the ball's edge points with a Sobel gradient, locates the centre by gradient voting into four SRAM accumulator banks, sets the radius from a histogram of edge distances, and measures the voids inside the ball against their local 7x7 mean. For every ball it returns one 64-bit result beat with the ball ID, diameter, void count, total and largest void ratio and status flags, on a second AXI4-Stream at the 75 MHz core clock. It is one flat sky130hd block with nine 512x32 SRAM macros, the first block through the team's sky130 flow.

<img src="doc/layout.png" alt="layout of run bva-20261221-1254" width="480">

Layout of run bva-20261221-1254: tile and vote RAMs in rows along the north and south edges, the edge RAM in the central band.

## Targets and results

Figures are from the final layout, run bva-20261221-1254, its sign-off run (runs/final_signoff.rst) and the project's own checks on it, unless a row names another run. Figures that involve an SRAM pin rest on the macro's typical-only timing view and are estimates at the slow and fast corners.

| Target | Limit | Result | Status |
| --- | --- | --- | --- |
| Function, every result beat against the reference model | 12 testbench runs | 12 pass on RTL, synthesized and routed netlists (random and all-ones starts) | met |
| Sustained throughput, mean core cycles between results | at most 3,072 | 3,063 | met |
| Edge points in each measured workload tile | at least 192 | at least 226 | met |
| Standard cells | about 37,000, vote lanes set to the nearer of 3 and 4 (runs/lane_count.rst) | 32,539 after synthesis with 4 lanes (32,055 with 3) | met, 12% under the plan |
| Starting utilization, 1.5:1 outline | 45% | 44.99% (final 49%) | met |
| clk_core 13.333 ns setup at ss_100C_1v60, both modes | slack at least 0 | +2.138 ns | met |
| Hold at ff_n40C_1v95 (and every corner), both modes | slack at least 0 | +0.073 ns | met |
| Port budgets (9.0, 10.0, 5.3 and 5.3 ns), clk_link 20 ns, scan shift 40 ns | as specified | sign-off slack, sdc and clocks checks pass | met |
| clk_core insertion delay, every corner, SRAM pins included | at most 3.2 ns | ss 4.245, tt 2.397, ff 1.619 ns | **missed at ss** |
| clk_core skew, every corner | at most 0.6 ns | ss 0.607, tt 0.355, ff 0.250 ns | **missed at ss by 7 ps** |
| Static IR drop per rail, 4 mA per SRAM | at most 3% | 0.46% (8.3 mV) on each rail, fed at the 154 ends of the met5 straps | met |
| Layer RC: global-route against extracted delay, 1,000 worst setup paths | each within 5%, median within 2% | worst 3.30%, median 0.53% | met |
| Stage guard bands, last three full runs | stage WNS minus routed WNS within the guard | every stage within its guard (runs -1247, -1250, -1254) | met |
| DRC and LVS, routing and antennas | clean | clean | met |
| Mutants caught by the testbench | 85% of 30 and 70% of 20 in control logic | 25 of 30 (83.3%), 18 of 20 (90%) | **missed by one** |

`make signoff` was run end to end from a clean checkout and reproduced these figures (runs/final_signoff.rst). The RTL is frozen at commit 5d8ae22, and the outline at a 3,149.16 x 2,099.84 um core in a 3,168.48 x 2,105.28 um die (doc/spec.rst, section RTL freeze).

**The block is not signed off.** The sign-off command gives SIGNOFF OPEN: 28 checks pass and the mutant check is open (runs/final_signoff.rst). The open items stand in signoff/pending with their figures and causes:

- clk_core insertion delay at the slow corner is 4.245 ns against 3.2 ns, with skew 0.607 ns against 0.6 ns. Four clock-tree structures were tried in full runs (the tool's tree with buffers, with clock inverters, a designed trunk from the south-middle pin, and a tree aimed at 150 ps slew with copies of the clock gates), and a fifth, the clock gates moved to the root, at the clock-tree stage. The best routed figure was 3.633 ns (run bva-20261221-1231, by the flow's own report). Six clock gates feed 9,475 of the 11,162 sinks, and the tool reaches each gate through the full depth of the top tree before the gate's own tree, so the gated registers get the clock spread twice. See runs/clock_trees.rst.
- Five mutants over all modules survive. Each changes no output (doc/verification.rst gives the reason for each), and the sign-off command's proof of that does not finish on this design.

The SRAM address and mask pins are listed under `[[timing.macro_pin]]` in signoff/bva.toml: at the slow corner the inv_16 at each pin gives up to 0.046 ns against the macro view's 0.040 ns, which no sky130hd cell meets on every pin, and at the typical and fast corners they meet it.

## Building and testing

The project needs these tools on the PATH: the sign-off command `signoff`, the team's synthesis, place-and-route, simulation and equivalence tools (named, with their versions and the step each runs, in [tools/README.rst](tools/README.rst)), OpenROAD, Yosys, KLayout, Magic, Netgen and Verilator, the sky130A kit in `$PDK_ROOT` with its SRAM macros, Python 3 with numpy and pytest, and rumur for `make model`. `bash tools/required.sh` checks them.

The test command is `make ci`, which `.ci/run` calls after installing pytest. It runs the sign-off command on the sources (lock, design, testbench, coverage and mutants), the reference model's tests, the unit benches, the flow through global placement, the equivalence check of that netlist, the scan shift simulation, the early sign-off of the placed layout and the floorplan targets, and ends with a line of passed and failed steps.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks above, about 13 minutes at 4 threads in a fresh clone |
| `make bench`, `make bench-sim` | the testbench runs in Verilator and in the simulator |
| `make unit` | the unit benches in tests/unit |
| `make model` | the Murphi models of the vote crossbar and bank pipeline (not in CI) |
| `make flow` | synthesis to routed GDS and the hand-off views in build/bva/views |
| `make views` | the hand-off views of the final layout, each read back, with the report in build/bva/reports/views_check.txt |
| `make signoff` | the layout from this checkout, the sign-off command, then the project's own checks of clock tree, layer RC, stage margins, floorplan, scan shift, four-state reset and equivalence |

build/ is where every result goes. Sign-off reads the layout from build/bva by default (`-D layout=FOLDER` points it elsewhere).

## Repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file, top module `bva` |
| tb/, tests/ | top-level testbench, unit benches, generated test cases (tests/cases) and the model's tests |
| model/ | Python reference model, cycle model and case generator |
| formal/ | Murphi models of the vote crossbar and bank pipeline |
| constraints/ | SDC for the func and scan_shift modes |
| flow/ | technology set-up, floorplan, power grid, scan, placement, clock tree, routing, fill, ECO, GDS and views |
| scripts/ | CI and sign-off drivers and the project's own checks |
| signoff/ | sign-off configuration, the specification's locked limits, feed points and the pending list |
| runs/ | the table of runs, stage slack records and a record of each run that decided something |
| doc/ | specification, interface, floorplan, integration notes, design review, verification, model, DFT and closure |
| tools/ | everything that names the team's tools |

The specification is [doc/spec.rst](doc/spec.rst), the ports, packets, registers and result beat are in [doc/interface.rst](doc/interface.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).
