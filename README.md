# Manakin-TRU

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop-response headers into 256-bit flits for the die-to-die adapter, reassembles the half-line beats that return out of order into 64-byte lines, and releases the lines to the mesh, ordered-class reads in request order and the rest in turn across four banks.
It is built for ASAP7 at 943 ps as a top level (tru_top) with two hardened partitions, tru_tx once and tru_bank four times, and 14 SRAM macros.

![tru_top placed](runs/tru_top_placed.png)

The layout is not signed off. Every level has been placed, tru_bank has been routed to GDS and run through the whole sign-off, and tru_tx and the top are in routing. What is open stands in signoff/pending and below.

## Targets and results

Placement figures are from commit 0bf0335 (runs/place_tru_bank.rst, runs/place_tru_tx.rst, runs/place_tru_top.rst), with ideal clocks and placement parasitics, so they are estimates. The routed tru_bank figures are from the sign-off run of its routed database at commit e6fb348. Bench and mutant figures are from a CI run of commit e6fb348, and coverage from the sign-off run at commit 79115cd. Paths through the SRAMs rest on typical-only Liberty and are estimates.

| Target | Specification | Measured |
|---|---|---|
| clk_core setup at SS, 5% OCV | 943 ps | tru_bank routed +68.8 ps; placed tru_tx +181 ps, tru_top +90 ps |
| Hold at SS and FF | 5 ps uncertainty | tru_bank routed +11.7 ps (FF), +30.6 ps (SS); other levels not routed |
| Cells placed | about 109,000 | 86,500 before clock trees and hold repair (4 x 11,085 + 20,884 + 21,315) |
| tru_tx / tru_bank / tru_top cells | 21,000 / 19,000 / 12,000 | 20,884 / 11,085 / 21,315 placed, 11,650 routed for tru_bank |
| Utilization | 53% per partition | 52.2% (tru_bank), 53.0% (tru_tx) |
| SLVT share | at most 35% | 13.6% (tru_bank), 18.6% (tru_tx), 15.0% (tru_top), synthesized |
| Channels between partitions | at most 12 um | 8.1 to 8.6 um |
| Max transition | 150 ps | tru_bank routed: worst 141.5 ps |
| Static IR drop | 1.0% per partition, 2.0% at the top | tru_bank 1.33% (open); others not run |
| DRC, LVS | no errors | tru_bank: 0 DRC markers, LVS clean |
| Receive throughput | 1000 flits per kcycle | 1000 (bench, test=workload) |
| Transmit throughput | 1000 flits per kcycle | 1000 (bench, test=workload) |
| Release throughput | 500 lines per kcycle | 500 (bench, test=workload) |
| Tag return | at most 6 cycles | next read with the tag on lp_data 6 cycles after the last beat (bench) |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches (top) |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20; each partition's own draw passes too |

TAGS_PER_BANK is 64, the largest value accepted, because the design at 64 tags is already below the planned 109,000 cells.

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
| `make ci` | the test command of CI: model tests, lock, design, bench and mutants at every level, the flow through placement, early sign-off at every level, the four-state check and the floorplan checks |
| `make place-LEVEL` | synthesis, floorplan and placement of one level, with its placed timing report |
| `make model` | the Murphi models |
| `make xcheck` | the four-state reset check |
