# Manakin-TRU

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop-response headers into 256-bit flits for the die-to-die adapter, reassembles the half-line beats that return out of order into 64-byte lines, and releases the lines to the mesh, ordered-class reads in request order and the rest in turn across four banks.
It is built for ASAP7 at 943 ps as a top level (tru_top) with two hardened partitions, tru_tx once and tru_bank four times, and 14 SRAM macros.

![tru_top routed](runs/tru_top_routed.png)

The layout is not signed off. Both partitions, tru_bank and tru_tx, have been built from the sources to GDS with the scripts in this repository and each ends `SIGNOFF PASS` in the sign-off command. The top has been built to GDS with its partitions, and its sign-off run ends `SIGNOFF FAIL`: its timing, clock tree, slews, IR drop, routing, DRC and LVS miss, each by the figure in signoff/pending, and the causes read so far are in runs/route_tru_top.rst. What is open stands in signoff/pending and in the list below.

RTL freeze: the RTL is frozen at commit e123eed. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Partition figures are from the sign-off runs of the rebuild at commit 4aaa612 (RTL e123eed; runs/route_tru_bank.rst, runs/route_tru_tx.rst), top figures from the top's sign-off run at commit f8ad308 on the layout built at ef5375a (runs/route_tru_top.rst), and bench figures from the same sign-off runs. Paths through the SRAMs and register files rest on the kit's typical-only Liberty with a 10% derate, so their slack is an estimate.

| Target | Specification | Measured |
|---|---|---|
| clk_core setup at SS, 5% OCV | 943 ps | sign-off: tru_bank +71.4 ps, tru_tx +73.7 ps; top -1,883.6 ps (558 endpoints; flat timing -2,383.8 ps) |
| Hold at SS and FF | 5 ps uncertainty | sign-off: tru_bank +12.4 ps, tru_tx +11.8 ps (both at FF); top -271.3 ps at FF (963 endpoints) |
| Cells placed | about 109,000 | 93,301 (4 x 11,602 + 22,505 in the signed-off partitions, with taps, tree and hold cells, and 24,388 in the routed top, fill left out) |
| tru_tx / tru_bank / tru_top cells | 21,000 / 19,000 / 12,000 | 22,505 / 11,602 / 24,388 in layout (19,282 / 9,057 / 11,434 synthesized) |
| Utilization | 53% per partition | 54.5% (tru_bank), 58.9% (tru_tx, outside the targets script's band of 51% to 55%: the clock tree and hold cells took it from 53.3% at placement); see Outline |
| SLVT share | at most 35% | 5.6% (tru_bank), 12.0% (tru_tx), 7.4% (tru_top), in layout |
| Channels between partitions | at most 12 um | 8.10 to 8.11 um (targets script on the routed top) |
| Max transition | 150 ps | sign-off electrical passes at both partitions; the top has 5,249 pins over at SS, most of them on its unbuffered scan enable |
| Clock slew at registers | 60 ps at TT | 21.2 ps (tru_bank), 23.6 ps (tru_tx); top 1,050.1 ps on a leaf net across a channel (8 pins over) |
| Static IR drop | 1.0% per partition, 2.0% at the top | 0.94% (tru_bank), 0.68% (tru_tx); top 55.5% on VSS at a rail below u_bank1 with no via to its straps |
| DRC, LVS | no errors | 0 and clean at both partitions; top: 6 markers of M6.AUX.3, and LVS not traced because the GDS merge joins a via cell of the same name from both partitions |
| Receive throughput | 1000 flits per kcycle | 1000 (bench, test=workload) |
| Transmit throughput | 1000 flits per kcycle | 1000 (bench, test=workload) |
| Release throughput | 500 lines per kcycle | 500 (bench, test=workload) |
| Tag return | at most 6 cycles | at most 6 cycles from a line's last beat to its tag's next read on lp_data (targets script on the bench logs of the top's sign-off run at f8ad308: 31 samples in test=banks, 4 with every tag in use in test=workload) |
| Coverage | 90% of lines and branches | top 100% / 99.2%, tru_tx 100% / 98.8%, tru_bank 100% / 100% (`make ci` in a clean clone of commit 34fd0ca) |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20, tru_tx 28 of 30 and 20 of 20, tru_bank 26 of 30 and 18 of 20 (`make ci` in a clean clone of commit 34fd0ca) |

TAGS_PER_BANK is 64, the largest value accepted, because the design at 64 tags is already below the planned 109,000 cells.

## Outline

Measured by the targets script (checks/targets.py) on the signed-off layouts of the rebuild at commit 4aaa612:

| Partition | Outline | Utilization | Die at 53%, same height |
|---|---|---|---|
| tru_bank | 110.70 x 86.40 um (9,564 um2) | 54.5% | 113.84 x 86.40 um (9,836 um2) |
| tru_tx | 88.56 x 86.40 um (7,652 um2) | 58.9% | 98.20 x 86.40 um (8,485 um2) |

## Open

- The top's sign-off misses (signoff/pending, runs/route_tru_top.rst): setup -1,883.6 ps and hold -271.3 ps, port registers up to 187.0 ps from the clock mean, 1,050.1 ps of clock slew, 5,249 pins over the slew limit, 55.5% IR drop, 13 router markers (12 M6 shorts over u_bank1), 6 M6.AUX.3 markers over u_bank3, and LVS, which stops at the cell comparison of tru_bank. Flat timing fails in the same way (setup -2,383.8 ps at SS); the top's scan shift simulation passes on the final netlists (24 chains).
- What closure has to change, from that run: the global route takes nets and clock leaves far round the partitions in the crowded centre of both bands (x = 220 to 350 um), and neither the tree builder nor the tree repair sees the partitions between the bands; repair on global route parasitics, skipped at the top since it ran for over 40 minutes, is needed in some form; the top's scan_en has no buffer tree, because its SDC holds scan_en constant in the flow, where the partitions' leaves it free (with the case analysis taken off, placement repair buffers it); the last row below each partition may lose its VSS vias at the grid halo; the partitions' generated cells need names of their own before the top's GDS merge.
- tru_tx's utilization is 58.9% after its clock tree and hold cells, outside the targets script's band of 51% to 55% around the specification's 53%; its outline at 53% is in the Outline table.
- The locked planned cell counts are twice the specification's (signoff/pending).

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
| `make signoff` | every level to GDS, the sign-off command on each (partitions first) with its row in runs/signoff.csv, then the scan shift, flat timing and targets scripts |
| `make signoff-LEVEL` | the sign-off command on one level's built layout |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff/ |
| `make model` | the Murphi models |
| `make xcheck` | the four-state reset check |
