# Manakin-TRU

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop-response headers into 256-bit flits for the die-to-die adapter, reassembles the half-line beats that return out of order into 64-byte lines, and releases the lines to the mesh, ordered-class reads in request order and the rest in turn across four banks.
It is built for ASAP7 at 943 ps as a top level (tru_top) with two hardened partitions, tru_tx once and tru_bank four times, and 14 SRAM macros.

![tru_top routed at 52deaf8](runs/tru_top_routed.png)

The layout is not signed off. Both partitions, rebuilt 78.84 um tall for the top's 22.95 um bands, end `SIGNOFF PASS` in the sign-off command on their own GDS, and so does stepping B of both partitions; all four were signed again at 1f137a7 with the feed points of the top's new grid. The top (633.96 x 126.9 um, the designed clock trunk, the snoop queue at the east end of the north band) was rebuilt after its first sign-off in this shape, with each miss traced to its cause (runs/closure_tru_top.rst): the snoop slot kinds registered ahead of the queue's entry clock gates (an RTL change), placement regions whose cones no longer take logic shared with other units, clk_cfg balanced between SS and FF, scan_out and far-driven output ports buffered, repair again after setup repair at global routing, the clock trunk's rule at three times the minimum width on M4 and M6, and M7 straps every 3.6 um. Its sign-off run at 52deaf8 ends `SIGNOFF FAIL` with 26 checks passed: setup (+0.4 ps at SS), IR drop (1.79%), DRC, routing and LVS now pass, and hold (-11.0 ps at FF on 12 clk_cfg to clk_core paths), electrical (11 pins over the transition limit) and the clock slew at 4 register pins (62.8 ps against 60) stay open. What is open stands in signoff/pending and in the list below.

RTL freeze: the RTL is frozen at commit e123eed. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. One change was made since: 70fb995 registers the snoop slot kinds from the receive pin register (reason: the top's sign-off at 4afd856, setup -49.3 ps on the snoop queue's entry clock gates).

## Targets and results

Partition figures are from their sign-off runs at commit d759bd7 on layouts made from an empty build (runs/route_tru_bank.rst, runs/route_tru_tx.rst, runs/eco_tru_bank.rst and runs/eco_tru_tx.rst, last sections), and their IR drop from the runs at 1f137a7 on the same layouts with the top's new grid. Top figures marked 4afd856 are from the sign-off run of the rebuild (runs/route_tru_top.rst); those marked 901e38a and 52deaf8 are from the flow's own reports of those builds at global routing and on their final databases, and their sign-off runs (runs/closure_tru_top.rst; their figures are the tru_top rows of runs/signoff.csv). Paths through the SRAMs and register files rest on the kit's typical-only Liberty with a 10% derate, so their slack is an estimate.

| Target | Specification | Measured |
|---|---|---|
| clk_core setup at SS, 5% OCV | 943 ps | sign-off: tru_bank +104.2 ps, tru_tx +122.9 ps; top at 4afd856: -49.3 ps (19 endpoints, the snoop queue's entry clock gates); top at 901e38a: sign-off -13.9 ps (6 endpoints); top at 52deaf8: -1.2 ps after repair at global routing, sign-off +0.4 ps (flat timing -19.6 ps across u_bank3) |
| Hold at SS and FF | 5 ps uncertainty | sign-off: tru_bank +7.4 ps, tru_tx +9.0 ps (both at FF); top at 4afd856: -16.6 ps at FF and removal -83.4 ps in shift mode on rst_cfg_n; top at 901e38a: -31.7 ps at FF; top at 52deaf8: +15.0 ps at FF at global routing, sign-off -11.0 ps at FF (12 endpoints, clk_cfg to clk_core in u_config), +35.3 ps at SS in shift mode |
| Cells placed | about 109,000 | 11,367 in each tru_bank and 21,978 in tru_tx in layout (with taps, trees and hold cells); top 31,037 in the final database of 52deaf8 |
| tru_tx / tru_bank / tru_top cells synthesized | 21,000 / 19,000 / 12,000 | 19,282 / 9,057 / 11,525 |
| Utilization at placement | 53% per partition | 52.3% (tru_bank), 53.2% (tru_tx); 54.1% and 57.7% in the final layouts |
| Die area | at most 9,750 / 7,800 / 84,000 um2 | 9,579 um2 (tru_bank, 121.5 x 78.84 um), 7,663 um2 (tru_tx, 97.2 x 78.84 um), 80,450 um2 (top rebuild, 633.96 x 126.9 um, 5.0 to 1) |
| Channels between partitions | at most 12 um | 8.1 um in the rebuild's floorplan |
| Max transition | 150 ps | sign-off electrical passes at both partitions; top at 4afd856: 348 pins over at SS, the worst the scan_out ports (330.4 ps); top at 901e38a: 92 pins over at SS; top at 52deaf8: 11 pins over at SS, the worst 171.5 ps, no port among them |
| Clock slew at registers | 60 ps at TT | 32.7 ps (tru_bank), 32.6 ps (tru_tx); top at 901e38a: 47.6 ps; top at 52deaf8: 62.8 ps on 4 pins of one leaf (sign-off's clocks check fails) |
| Port registers against the clock mean | 5% of the period, 47.15 ps | 17.8 ps (tru_bank), 14.2 ps (tru_tx); top at 52deaf8: within 22.3 ps of the mean at SS in sign-off, and -18.3 to +25.9 ps for the port registers of all levels in flat timing |
| Static IR drop | 1.0% per partition, 2.0% at the top | 0.74% (tru_bank), 0.53% (tru_tx), fed at the crossings of the top's new grid (sign-off at 1f137a7); top at 4afd856: 3.69%; top at 52deaf8: 1.79% on VDD (worst inside u_tx) and 1.57% on VSS, fed at the 116 and 165 points of power.sources |
| DRC, LVS | no errors | 0 and clean at both partitions; top at 901e38a and 52deaf8: DRC finds no marker on the 167 of the die's 832 windows judged (16 width markers at 4afd856, where the clock trunk's rule was twice the minimum width), and LVS passes (the metal traced to the cells' pins; the kit has no LVS deck) |
| Hold cells | well under 10% of cell area | 1,142 (6.5%) in tru_bank, 1,449 (3.9%) in tru_tx (flow final reports of the rebuild); top at 901e38a: 2,033 (5.7% of cell area, targets script); top at 52deaf8: 2,125 in the final database |
| Receive throughput | 1000 flits per kcycle | 1000 (bench, test=workload, in each partition's sign-off run) |
| Transmit throughput | 1000 flits per kcycle | 1000 |
| Release throughput | 500 lines per kcycle | 500 |
| Tag return | at most 6 cycles | at most 6 cycles (targets script on the bench logs of the top's sign-off run at 4afd856) |
| Coverage | 90% of lines and branches | tru_tx 100% / 98.8%, tru_bank 100% / 100% (sign-off runs at 29b06e1); top 100% / 99.2% (sign-off run at 4afd856) |
| Mutants | 85% of 30, 70% of 20 in control | tru_tx 28 of 30 and 20 of 20, tru_bank 26 of 30 and 18 of 20 (sign-off runs at 29b06e1); top 29 of 30 and 20 of 20 (sign-off run at 4afd856) |

TAGS_PER_BANK is 64, the largest value accepted. The first estimate of 109,000 cells was high; the synthesized design is about 67,000 cells and nothing is added to reach a size (the plan gives the reason).

## Stepping B

B raises hold uncertainty to 10 ps and lowers the max transition to 100 ps, by an ECO on each level's routed A database (eco/, `make eco-LEVEL`, `make signoff-LEVEL_b`). checks/eco_touch.py reports the instances touched against 3%, the SLVT share against 35% and the hold buffers' share of cell area against 10%.

| Level | Pins over 100 ps before the ECO | Instances touched | After the ECO (its own timing, B's SDC) | B sign-off |
|---|---|---|---|---|
| tru_bank | 410 at SS | 364 of 12,366 (2.94%): 321 added, 43 resized; SLVT 7.1%, hold buffers 6.36% of cell area | setup +27.5 ps at SS, hold +3.6 ps at FF, no pin over 100 ps | SIGNOFF PASS, 29 checks (setup +97.1 ps at SS, hold +3.6 ps at FF with 10 ps of uncertainty) |
| tru_tx | 1,093 at SS | 554 of 22,978 (2.41%): 532 added, 22 resized; SLVT 14.1%, hold buffers 3.87% of cell area | setup -74.8 ps at SS, hold -0.9 ps at FF, no pin over 100 ps | SIGNOFF PASS, 29 checks (setup +123.3 ps at SS, hold +3.5 ps at FF with 10 ps of uncertainty) |
| tru_top | not run: the top's A is not signed off, and a trial of its slew repair at 100 ps on the layout of 4afd856 added 4,299 buffers and resized 925 cells (19% of its instances, against 3%) | | | |

Both partitions' B runs are from an empty build at d759bd7 (`make signoff-tru_bank_b`, `make signoff-tru_tx_b`; runs/eco_tru_bank.rst, runs/eco_tru_tx.rst, last sections), with checks/eco_touch.py's counts; both were signed again at 1f137a7 with the feed points of the top's new grid (`SIGNOFF PASS`, 29 checks each), on the same databases. The ECO script's own figures were taken from the first path group only; that is corrected, so the ECO stage of both partitions runs again at the next `make signoff`. The ECO's routing gives the router the nets of the cells beside each touched cell in its row and the rows above and below, and runs pin_access first; tru_bank then routed without a router stop, while tru_tx's router still stopped with DRT-1231 on an untouched scan input and routed every signal net again, as in earlier rounds.

## Open

- The top is not signed off. At 52deaf8 its sign-off meets setup (+0.4 ps at SS) and misses hold by 11.0 ps at FF on 12 clk_cfg to clk_core paths into u_config's copy registers: the flow repairs those paths with 40 ps of uncertainty at global routing, and the routed clock trunk then made clk_core's registers 32.1 ps later at FF than the global route estimate. It also has 11 pins over the transition limit at SS (up to 171.5 ps), which the detailed routes raised from under 150 ps, and a clock leaf of 15 registers spread over 86 um of the north band with 62.8 ps of clock slew at TT on 4 pins. The run before it (901e38a) missed setup by 13.9 ps, hold by 31.7 ps and had 92 pins over the limit, with 47.6 ps of clock slew. No route ECO is in the flow: the one of 4afd856 left two clock trunk nets open, and the router moves untouched nets and the trunk.
- Own checks on the finals of 52deaf8's sign-off runs: flat timing fails setup at SS (-19.6 ps on paths across u_bank3 and -2.9 ps across u_tx, where the top's sign-off with the partitions' views meets setup) and hold at FF (-11.0 ps), and passes shift mode at SS, the port registers of all levels (-18.3 to +25.9 ps from the mean at SS) and the head advance (+125.4 ps); the targets script passes (IR 1.79% at the top, 2.32% and 2.54% with each partition's own against 3%; top hold cells 2,125, 5.5% of cell area). The scan chain report passes at every level (the longest top chain 2,666 um, 1.99 lengths of the die), and the scan shift simulation passes at the top on all three levels' final netlists (24 chains, 2,356 shifts).
- The count of long nets across the bands (checks/band_tracks.py) was not run again on the new placement; at 4afd856 it read 85% of the M4 and M6 tracks in the south band and 100% in the north band at their fullest points, against the 50% aim.
- The global route stage no longer allows congestion; it still skips antenna repair, since the platform has no diode cell and sign-off's antenna check finds no antenna rules in the kit.
- The top's feed points and the partitions' crossing points are generated from the top's floorplan (flow/tru_top/power_sources.py, flow/common/partition_sources.py); tru_bank is fed at u_bank0's M7 phase, and the other three banks stand at other phases.
- Stepping B: both partitions' B are signed off. The top's B has not been run: its A is not signed off, its slew repair to 100 ps needed far more than 3% of the instances on the layout of 4afd856, and a route step that keeps the clock trunk's wires (every other net held as special wiring in a session of its own) left 4 corner spacing markers between new and held wires in its trial, which sign-off's routing check failed.
- `make handoff` builds both steppings' views with a manifest, but needs the top's B, which is not made; it was not run. No release is tagged.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; tru_pkg holds the sizes |
| macros/ | behavioural models of the fakeram7 and fakeregfile macros |
| tb/ | self-checking top-level testbench and the four-state reset bench |
| model/ | Python reference model, its tests and the generator of tests/cases/ |
| formal/ | Murphi models of the messages and of the release pipeline |
| flow/ | OpenROAD-flow-scripts configurations, constraints and hook scripts per level |
| signoff/ | sign-off configurations, the specification's locked limits and the pending list |
| checks/ | own checks that the sign-off command does not make |
| doc/ | plan, interface specification, partition timing, design review |
| runs/ | run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog 13, KLayout and the ASAP7 kit under $FLOW_HOME/platforms/asap7. `make model` needs rumur (Debian package) and runs outside CI. The model tests need pytest, which CI installs.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, lock, design, bench, coverage and mutants at every level, the flow through placement (the top against the placed partitions' views), early sign-off at every level, the four-state check and the floorplan checks |
| `make place-LEVEL` | synthesis, floorplan and placement of one level, with its placed timing report |
| `make gds-LEVEL` | one level from its sources to GDS; each stage runs again only when the content of its inputs changed |
| `make signoff` | every level to GDS, the sign-off command on each (partitions first) with its row in runs/signoff.csv, the scan chain report and the scan shift, flat timing and targets scripts, then stepping B's ECO and sign-off at every level |
| `make signoff-LEVEL` | the sign-off command on one level's built layout |
| `make eco-LEVEL`, `make signoff-LEVEL_b`, `make signoff-b` | stepping B's ECO on one level's routed A database, its sign-off, and B's sign-off of every level with the touch report |
| `make handoff` | both steppings' GDS, LEF, Liberty, netlist, SPEF and SDC by mode of each level in build/handoff/, with a manifest |
| `make band-tracks`, `make scan-chains` | the long nets across the top's bands against their tracks, and every chain's length at every level |
| `make model` | the Murphi models |
| `make xcheck` | the four-state reset check |
