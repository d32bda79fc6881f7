# Manakin-TRU

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop-response headers into 256-bit flits for the die-to-die adapter, reassembles the half-line beats that return out of order into 64-byte lines, and releases the lines to the mesh, ordered-class reads in request order and the rest in turn across four banks.
It is built for ASAP7 at 943 ps as a top level (tru_top) with two hardened partitions, tru_tx once and tru_bank four times, and 14 SRAM macros.

![tru_top placed](runs/tru_top_placed.png)

The layout is not signed off. Both partitions, tru_bank and tru_tx, have been built from the sources to GDS with the scripts in this repository and each ends `SIGNOFF PASS` in the sign-off command. The top has been placed, its clock tree built and globally routed; its detailed routing, GDS and sign-off run are the next step (runs/route_tru_top.rst). What is open stands in signoff/pending and in the list below.

RTL freeze: the RTL is frozen at commit e123eed. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Partition figures are from the sign-off runs of the rebuild at commit 4aaa612 (RTL e123eed; runs/route_tru_bank.rst, runs/route_tru_tx.rst), top figures from the run at commit 34fd0ca (runs/route_tru_top.rst), and bench figures from the same sign-off runs. Paths through the SRAMs and register files rest on the kit's typical-only Liberty with a 10% derate, so their slack is an estimate.

| Target | Specification | Measured |
|---|---|---|
| clk_core setup at SS, 5% OCV | 943 ps | sign-off: tru_bank +71.4 ps, tru_tx +73.7 ps; top placed +105.5 ps, after its tree see runs/route_tru_top.rst |
| Hold at SS and FF | 5 ps uncertainty | sign-off: tru_bank +12.4 ps, tru_tx +11.8 ps (both at FF); top not signed off |
| Cells placed | about 109,000 | 93,260 (4 x 11,602 + 22,505 in the signed-off partitions, with taps, tree and hold cells, and 24,347 in the top after its clock tree) |
| tru_tx / tru_bank / tru_top cells | 21,000 / 19,000 / 12,000 | 22,505 / 11,602 / 24,347 in layout (19,282 / 9,057 / 11,434 synthesized) |
| Utilization | 53% per partition | 54.5% (tru_bank), 58.9% (tru_tx, outside the targets script's band of 51% to 55%: the clock tree and hold cells took it from 53.3% at placement); see Outline |
| SLVT share | at most 35% | 5.6% (tru_bank), 12.0% (tru_tx), in layout; top not measured in layout |
| Channels between partitions | at most 12 um | 8.1 to 8.6 um |
| Max transition | 150 ps | sign-off electrical passes at both partitions |
| Clock slew at registers | 60 ps at TT | 21.2 ps (tru_bank), 23.6 ps (tru_tx); top 84.7 ps at its reset synchronizers (open) |
| Static IR drop | 1.0% per partition, 2.0% at the top | 0.94% (tru_bank), 0.68% (tru_tx); top not run |
| DRC, LVS | no errors | 0 and clean at both partitions; top not run |
| Receive throughput | 1000 flits per kcycle | 1000 (bench, test=workload) |
| Transmit throughput | 1000 flits per kcycle | 1000 (bench, test=workload) |
| Release throughput | 500 lines per kcycle | 500 (bench, test=workload) |
| Tag return | at most 6 cycles | at most 6 cycles from a line's last beat to its tag's next read on lp_data (targets script on the top's bench logs at e123eed: 31 samples in test=banks, 4 with every tag in use in test=workload) |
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

- The top: detailed routing, GDS and the whole sign-off run (runs/route_tru_top.rst gives how far it went and what it showed).
- Flat timing across the hierarchy and the top's scan shift simulation need the routed top; on the partitions' final netlists the scan shift simulation passes (4 chains each).
- What the top's run showed for closure: the clock slew at its reset synchronizers (84.7 ps at TT against 60 ps), overflow at the centre of the south band where the link receive pins, their hold cells and the beat buses meet (468 gcells after 30 passes), and the setup of the link receive inputs, which the flow's report and the sign-off reading of the port budgets judge differently.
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
