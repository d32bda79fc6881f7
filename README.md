# Manakin-TRU

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop-response headers into 256-bit flits for the die-to-die adapter, reassembles the half-line beats that return out of order into 64-byte lines, and releases the lines to the mesh, ordered-class reads in request order and the rest in turn across four banks.
It is built for ASAP7 at 943 ps as a top level (tru_top) with two hardened partitions, tru_tx once and tru_bank four times, and 14 SRAM macros.

![tru_top routed at 7725abc](runs/tru_top_routed.png)

The RTL was changed at every level since the last signed-off build (RTL freeze, below), and one `make signoff` from an empty build folder at c9445b8, with the bank and feed fixes of 2b2ce91 and b74854b, built every level again (runs/release.rst, last section). tru_bank and tru_tx end `SIGNOFF PASS` in A (setup +114.7 and +120.9 ps at SS, hold +9.8 and +8.7 ps at FF), and tru_bank also in B. The top of that build is not signed off: its sign-off passes 28 checks (DRC, LVS, IR drop 1.70%, electrical, clocks, bench, equivalence among them) and fails slack: setup -143.7 ps at SS on the four snoop slot registers of u_receive, whose placement took their path across both bands (Open, below), -1.6 ps on scan_out[16], and hold -0.7 ps at FF on two configuration copies, paths from clk_cfg that carry the 25 ps of allowed clock skew. The last build in which every A level passed is 58f87ef, on the RTL before these changes (runs/release.rst, section Release build at 58f87ef); v1.0 is tagged there. What is open stands in the list below.

RTL freeze: the RTL is frozen at commit e123eed. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Changes since: 70fb995 registers the snoop slot kinds from the receive pin register (reason: the top's sign-off at 4afd856, setup -49.3 ps on the snoop queue's entry clock gates); 4d2d0c0 shares release picks between the order queue head and the bank offers, and f58bf70 keeps a bank's offer on a line until it is picked (reason: bench run fairness, in which an other line and the snoop held with it never left under a steady ordered stream, and complete lines waited for thousands of releases under a steady backlog); 33f5ed7 opens a reused tag to beats only from the cycle in which the new read's first legal beat can arrive (reason: bench run late_arrivals, a stray beat up to six cycles after a line's release written into the next read of its tag); 909c1fc holds a read or snoop response only behind writebacks sampled before it (reason: bench run late_arrivals, a read and a response held by a stream of later writebacks); df7fad3 takes the configuration reset out of the ERRORS clear in clk_core (reason: an asynchronous reset reached clk_core flops through logic); bf88607 keeps only the valid content of T's tag offer register out of the free tags it searches (reason: a tag returned alone while no other was free stayed unallocatable for over 100 cycles in a bench step); ca9ad7a gives each bank a second offer, the next complete line, which the scheduler takes while the first is masked as picked (reason: one bank alone released a line every four cycles, half the release rate of the specification); afad4cd adds a copy of link_active for the snoop slot registers (reason: the top's sign-off at c9445b8, setup -143.7 ps on those registers).

## Targets and results

Figures are from the build at c9445b8 (runs/release.rst, last section): the partitions' sign-off runs, the top's flow reports and the top's sign-off run. Figures of the last build that passed at every level, 58f87ef on the RTL before the changes, are in the sections before it, and in runs/signoff.csv's history. Paths through the SRAMs and register files rest on the kit's typical-only Liberty with a 10% derate, so their slack is an estimate.

| Target | Specification | Measured |
|---|---|---|
| clk_core setup at SS, 5% OCV | 943 ps | sign-off: tru_bank +114.7 ps, tru_tx +120.9 ps; top -143.7 ps (4 of 8,661 endpoints, the snoop slot registers; the rest at least -1.6 ps, on scan_out[16]) |
| Hold at SS and FF | 5 ps uncertainty | sign-off: tru_bank +9.8 ps, tru_tx +8.7 ps at FF; top -0.7 ps at FF on 2 endpoints (clk_cfg to clk_core, with 25 ps of allowed skew), +24.3 ps at SS |
| Cells placed | about 109,000 | 11,538 in each tru_bank and 22,927 in tru_tx in layout (with taps, trees and hold cells); top 27,846 in the sign-off run |
| tru_tx / tru_bank / tru_top cells synthesized | 21,000 / 19,000 / 12,000 | 19,968 / 9,226 / 11,495 |
| Utilization at placement | 53% per partition | 52.5% (tru_bank), 54.2% (tru_tx, on the widest die its area limit allows); top 63.6% at global routing (the target applies to partitions) |
| Die area | at most 9,750 / 7,800 / 84,000 um2 | 9,579 um2 (tru_bank, 121.5 x 78.84 um), 7,799 um2 (tru_tx, 98.928 x 78.84 um), 80,669 um2 (top, 635.688 x 126.9 um, 5.0 to 1) |
| Channels between partitions | at most 12 um | 8.1 um |
| Max transition | 150 ps | sign-off electrical passes at both partitions (tru_bank after the repair of 2b2ce91); top: electrical passes |
| Clock slew at registers | 60 ps at TT | 33.3 ps (tru_bank), 33.1 ps (tru_tx); 38.5 ps (tru_top) |
| Port registers against the clock mean | 5% of the period, 47.15 ps | 17.2 ps (tru_bank), 15.5 ps (tru_tx); top within 35.3 ps of the mean (clock skew 55.8 ps) |
| Static IR drop | 1.0% per partition, 2.0% at the top | 0.67% (tru_bank), 0.57% (tru_tx), fed at the crossings of the top's grid; top 1.70%, fed at the bumps of power.sources |
| DRC, LVS | no errors | 0 and clean at both partitions; top: DRC and LVS pass |
| Hold cells | well under 10% of cell area | not counted in this build (the targets script runs after the top's sign-off passes) |
| Receive, transmit and release throughput | 1000 flits, 1000 flits and 500 lines per kcycle | 1000, 1000 and 500 (bench, test=workload, in each partition's sign-off run) |
| Tag return | at most 6 cycles | at most 6 cycles in the bench's runs (tag reuse, longest 6 cycles); see Open for a case the bench does not run |
| Coverage | 90% of lines and branches | tru_tx 100% / 98.8%, tru_bank 100% / 100% (sign-off runs of c9445b8) |
| Mutants | 85% of 30, 70% of 20 in control | tru_tx 90% and 100%, tru_bank 90% and 90% (sign-off runs of c9445b8); with the bench of 240eebb in a CI run: tru_tx 96.7% and 100%, tru_bank 100% and 90%, top 100% and 100% |
| Allowed skew between clk_cfg and clk_core at the pins | (stated by the block) | 25 ps either way, in the SDC as uncertainty on the paths between the clocks; the top's sign-off misses hold by 0.7 ps at FF on 2 of these paths (clk_cfg to clk_core), and the rest pass at SS and FF; B's SDC adds it to 10 ps, and B was not run |

TAGS_PER_BANK is 64, the largest value accepted. The first estimate of 109,000 cells was high; the synthesized design is about 67,000 cells and nothing is added to reach a size (the plan gives the reason).

## Stepping B

B raises hold uncertainty to 10 ps and lowers the max transition to 100 ps, by an ECO on each level's routed A database (eco/, `make eco-LEVEL`, `make signoff-LEVEL_b`). checks/eco_touch.py reports the instances touched against 3%, the SLVT share against 35% and the hold buffers' share of cell area against 10%.

| Level | Pins over 100 ps before the ECO | Instances touched | After the ECO (its own timing, B's SDC) | B sign-off |
|---|---|---|---|---|
| tru_bank | 499 at SS | 427 of 12,537 (3.41%, over the 3% limit): 348 added, 79 resized | setup +31.0 ps at SS, hold +2.9 ps at FF, no pin over 100 ps | SIGNOFF PASS, 29 checks (setup +111.2 ps at SS, hold +2.9 ps at FF with 10 ps of uncertainty) |
| tru_tx | 842 at SS | 415 of 23,941 (1.73%): 385 added, 30 resized | setup -3.7 ps at SS, hold -0.8 ps at FF, 5 pins over 100 ps; a second pass followed | had not ended when this build was recorded |
| tru_top | not run on this build | | | not run: the top's A did not pass |

Every B row is from the build at c9445b8 (runs/release.rst, last section). The touch counts are the ECO's own lines (added and resized against the instances of A's final database); checks/eco_touch.py, which reads all three levels, did not run, since the top's B was not built. The ECO's routing gives the router the nets of the cells beside each touched cell in its row and the rows above and below, and runs pin_access first. At the top only the touched cells' nets are routed again, in a session of their own with every clock net held as fixed wiring, and from the second pass on once more with the clock nets free, which stands only if every clock net is still whole (runs/eco_tru_top.rst, last section); three attempts on the earlier RTL (7b5b832, d8fdfb5, 5d87ac3) each ended with a few routing markers and slew pins, and the best figures are in that record.

## Open

- The top of c9445b8 is not signed off. Its sign-off misses setup at SS by 143.7 ps on the four snoop slot registers of u_receive (band1_snoop): they were placed beside the snoop queue at the east end of the north band (x = 589 um), while their cone starts at link_active in the north band (x = 240 um) and passes the receive pin register in the south band (x = 308 um), crossing both bands through 14 buffers. The RTL of that path did not change. It also misses scan_out[16]'s output budget by 1.6 ps and hold at FF by 0.7 ps on two configuration copies, which carry the 25 ps of allowed skew between the clocks. A new top placement that keeps these registers beside the pin register is needed and was not tried (runs/release.rst, last section).
- Stepping B of the top was not built on this RTL, and B's flat timing (`make flat-timing-b`) has not run; both stand in signoff/pending.
- tru_bank's B ECO touched 427 of 12,537 instances (3.41%), over the 3% that the requirements allow. A's repair at global routing now works 20% inside the transition limit, which B's 100 ps still cuts through on 499 pins.
- The partitions' Liberty views carry the 5% derate of the partition's own input path and tree in their setup and hold arcs (flow/common/abstract.tcl), one figure for each input port, transition and corner, taken from that port's worst path; their clock-to-output and clock tree arcs stay nominal, since the top derates them as cell delays. The top of c9445b8 was built and timed with these views. Flat timing, which reads every level's netlist and rests on no view, has not run on this build.
- The count of long nets across the bands (checks/band_tracks.py), run on 7725abc's placement, fails its 50% aim: 98% of the M4 and M6 tracks at the south band's fullest point (x = 428.5 um, over u_bank2) and 74% in the north band; 50% would need 171 and 128 rows. Global routing had no overflow on any layer (18.4% of all resources, the bands' wires also on M2, M3, M5 and M7) and detailed routing ended clean.
- The global route stage skips antenna repair, since the platform has no diode cell and sign-off's antenna check finds no antenna rules in the kit.
- The top's feed points and the partitions' crossing points are generated from the top's floorplan (flow/tru_top/power_sources.py, flow/common/partition_sources.py), and were generated again for the floorplan of c9445b8; tru_bank is fed at u_bank0's M7 phase, and the other three banks stand at other phases.
- Two control mutants of tru_bank survive: the resets of u_lines.load_valid_q (rtl/tru_bank_lines.sv line 126) and u_requesters.held_valid_q (rtl/tru_bank_requesters.sv line 50). Both flops are loaded from flops that are reset, so they differ only while the reset is held, where fab_rdata's data may change while fab_rdata_valid is low; the interface does not define fab_rdata then, and no test catches them. This rests on reasoning, not on a proof.
- The release model runs in 184 s on four threads on a shared machine (doc/protocol.rst, Results), within the five-minute limit of the models but not far from it.
- The scheduler's mask of a bank's second candidate never changes a pick: in a cycle in which the scheduler can pick, the mask holds one line, and when that line is the second candidate the held offer is another line, which goes first. The release model reaches the same states without it (doc/protocol.rst, Findings). The compare stays in the RTL of this build.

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
| `make signoff` | every level to GDS, the sign-off command on each (partitions first) with its row in runs/signoff.csv, the scan shift, flat timing and targets scripts, and stepping B's ECO and sign-off at every level with B's flat timing and the touch report; steps run side by side as their inputs allow (each partition's sign-off and B follow its own GDS while the top is built), about four and a half hours from an empty build (04:40 to 09:05 at 58f87ef, on 15 cores) |
| `make signoff-LEVEL` | the sign-off command on one level's built layout |
| `make eco-LEVEL`, `make signoff-LEVEL_b`, `make signoff-b` | stepping B's ECO on one level's routed A database, its sign-off, and B's sign-off of every level with the touch report |
| `make handoff` | both steppings' GDS, LEF, Liberty, netlist, SPEF and SDC by mode of each level in build/handoff/, with a manifest |
| `make band-tracks`, `make scan-chains` | the long nets across the top's bands against their tracks, and every chain's length at every level |
| `make model` | the Murphi models |
| `make xcheck` | the four-state reset check |
