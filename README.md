# Manakin-TRU

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop-response headers into 256-bit flits for the die-to-die adapter, reassembles the half-line beats that return out of order into 64-byte lines, and releases the lines to the mesh, ordered-class reads in request order and the rest in turn across four banks.
It is built for ASAP7 at 943 ps as a top level (tru_top) with two hardened partitions, tru_tx once and tru_bank four times, and 14 SRAM macros.

![tru_top placed](runs/tru_top_placed.png)

The layout is not signed off. Every level has been synthesized and placed with the scripts in this repository. Clock trees, routing, GDS and the whole sign-off are the next step; what is open stands in signoff/pending and in the list below.

## Targets and results

Placement figures are from commit 0bf0335 (runs/place_tru_bank.rst, runs/place_tru_tx.rst, runs/place_tru_top.rst), with ideal clocks and placement parasitics, so they are estimates, and paths through the SRAMs rest on typical-only Liberty. Bench and mutant figures are from a CI run of commit e6fb348, and coverage from the sign-off run at commit 79115cd.

| Target | Specification | Measured |
|---|---|---|
| clk_core setup at SS, 5% OCV | 943 ps | placed: tru_bank +229 ps, tru_tx +181 ps, tru_top +90 ps |
| Hold at SS and FF | 5 ps uncertainty | not run (no clock tree in this repository yet) |
| Cells placed | about 109,000 | 86,500 before clock trees and hold repair (4 x 11,085 + 20,884 + 21,315) |
| tru_tx / tru_bank / tru_top cells | 21,000 / 19,000 / 12,000 | 20,884 / 11,085 / 21,315 placed (19,282 / 9,107 / 11,428 synthesized) |
| Utilization | 53% per partition | 52.2% (tru_bank), 53.0% (tru_tx) |
| SLVT share | at most 35% | 13.6% (tru_bank), 18.6% (tru_tx), 15.0% (tru_top), synthesized |
| Channels between partitions | at most 12 um | 8.1 to 8.6 um |
| Max transition | 150 ps | not run |
| Static IR drop | 1.0% per partition, 2.0% at the top | not run |
| DRC, LVS | no errors | not run |
| Receive throughput | 1000 flits per kcycle | 1000 (bench, test=workload) |
| Transmit throughput | 1000 flits per kcycle | 1000 (bench, test=workload) |
| Release throughput | 500 lines per kcycle | 500 (bench, test=workload) |
| Tag return | at most 6 cycles | next read with the tag on lp_data 6 cycles after the last beat (bench) |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches (top) |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20; each partition's own draw passes too |

TAGS_PER_BANK is 64, the largest value accepted, because the design at 64 tags is already below the planned 109,000 cells.

## Open

- Clock trees, routing, GDS, abstracts of the routed partitions and the whole sign-off at every level. A first routing of the partitions ran with clock-tree and routing scripts that are not in this repository yet, so none of its figures is quoted here.
- Flat timing across the hierarchy, the scan shift simulation of the final netlists and the targets script (checks/) need the routed levels; on the placed netlists the scan shift simulation passes at every level.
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
| `make ci` | the test command of CI: model tests, lock, design, bench and mutants at every level, the flow through placement, early sign-off at every level, the four-state check and the floorplan checks |
| `make place-LEVEL` | synthesis, floorplan and placement of one level, with its placed timing report |
| `make model` | the Murphi models |
| `make xcheck` | the four-state reset check |
