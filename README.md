# Manakin-TRU

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop-response headers into 256-bit flits for the die-to-die adapter, reassembles the half-line beats that return out of order into 64-byte lines, and releases the lines to the mesh, ordered-class reads in request order and the rest in turn across four banks.
It is built for ASAP7 at 943 ps as a top level (tru_top) with two hardened partitions, tru_tx once and tru_bank four times, and 14 SRAM macros.

![tru_top routed at 7725abc](runs/tru_top_routed.png)

Stepping A is signed off at every level, in one `make signoff` from an empty build folder at 58f87ef (runs/release.rst, last section): tru_bank, tru_tx and the top (633.96 x 126.9 um, the designed clock trunk, the snoop queue at the east end of the north band) each end `SIGNOFF PASS`, the top with 29 checks: setup +20.7 ps at SS, hold +3.8 ps at FF, clock slew 34.5 ps at TT, no pin over the transition limit, IR drop 1.79%, DRC 0 markers, LVS clean. Flat timing, our own check across all three levels, passes at SS and FF in both modes in that run (setup +3.5 ps at SS, hold +3.8 ps at FF), since the top's final stage makes the clock later at u_bank0 and u_bank3 (flow/tru_top/bank_clock.tcl, runs/flat_timing_probe.rst). The partitions' figures in that run equal those of their earlier runs (d759bd7), and the top's equal those of 7725abc except setup (+8.7 ps there, before the bank clock stage). Each earlier miss of the top was traced to its cause: the snoop slot kinds registered ahead of the queue's entry clock gates (an RTL change), placement regions whose cones no longer take logic shared with other units, clk_cfg balanced between SS and FF, scan_out and far-driven output ports buffered, repair again after setup repair at global routing, the clock trunk's rule at three times the minimum width, M7 straps every 3.6 um, register clock pins far from their leaf driver given a buffer of their own, a flavor-only ECO on the routed top, and the bank clock stage for flat timing. Stepping B is signed off at both partitions and not at the top (Stepping B and Open below); release v1.0 is tagged on this state. What is open stands in the list below.

RTL freeze: the RTL is frozen at commit e123eed. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Changes since: 70fb995 registers the snoop slot kinds from the receive pin register (reason: the top's sign-off at 4afd856, setup -49.3 ps on the snoop queue's entry clock gates); 4d2d0c0 shares release picks between the order queue head and the bank offers, and f58bf70 keeps a bank's offer on a line until it is picked (reason: bench run fairness, in which an other line and the snoop held with it never left under a steady ordered stream, and complete lines waited for thousands of releases under a steady backlog); 33f5ed7 opens a reused tag to beats only from the cycle in which the new read's first legal beat can arrive (reason: bench run late_arrivals, a stray beat up to six cycles after a line's release written into the next read of its tag); 909c1fc holds a read or snoop response only behind writebacks sampled before it (reason: bench run late_arrivals, a read and a response held by a stream of later writebacks); df7fad3 takes the configuration reset out of the ERRORS clear in clk_core (reason: an asynchronous reset reached clk_core flops through logic).

## Targets and results

Partition figures are from their sign-off runs at commit d759bd7 on layouts made from an empty build (runs/route_tru_bank.rst, runs/route_tru_tx.rst, runs/eco_tru_bank.rst and runs/eco_tru_tx.rst, last sections), and their IR drop from the runs at 1f137a7 on the same layouts with the top's new grid. Top figures marked 4afd856 are from the sign-off run of the rebuild (runs/route_tru_top.rst); those marked 901e38a, 52deaf8 and 7725abc are from the flow's own reports of those builds at global routing and on their final databases, and their sign-off runs (runs/closure_tru_top.rst; the figures of 7725abc's run are the tru_top rows of runs/signoff.csv). Both release builds of runs/release.rst gave the same figures at every level, except the top's setup and flat timing, which the bank clock stage of 65faf32 changed (58f87ef), and their own checks (targets, scan shift) gave the figures quoted for 7725abc's finals again. Paths through the SRAMs and register files rest on the kit's typical-only Liberty with a 10% derate, so their slack is an estimate.

| Target | Specification | Measured |
|---|---|---|
| clk_core setup at SS, 5% OCV | 943 ps | sign-off: tru_bank +104.2 ps, tru_tx +122.9 ps, tru_top +20.7 ps at 58f87ef (+17.9 ps after repair at global routing; the flow's report +6.7 ps after the flavor ECO, before the bank clock stage); earlier top runs: 4afd856 -49.3 ps, 901e38a -13.9 ps, 52deaf8 +0.4 ps, 7725abc +8.7 ps; flat timing at 58f87ef +3.5 ps (-8.8 ps at 7725abc, before the bank clock stage) |
| Hold at SS and FF | 5 ps uncertainty | sign-off: tru_bank +7.4 ps, tru_tx +9.0 ps, tru_top +3.8 ps at FF and +32.7 ps at SS at 58f87ef and 7725abc (both modes); earlier top runs: 4afd856 -16.6 ps, 901e38a -31.7 ps, 52deaf8 -11.0 ps at FF; flat timing at 58f87ef +3.8 ps at FF |
| Cells placed | about 109,000 | 11,367 in each tru_bank and 21,978 in tru_tx in layout (with taps, trees and hold cells); top 33,457 in the final database of 7725abc (27,448 without taps) |
| tru_tx / tru_bank / tru_top cells synthesized | 21,000 / 19,000 / 12,000 | 19,282 / 9,057 / 11,525 |
| Utilization at placement | 53% per partition | 52.3% (tru_bank), 53.2% (tru_tx); 54.1% and 57.7% in the final layouts; top 62.1% at placement and 63.5% final (the target applies to partitions) |
| Die area | at most 9,750 / 7,800 / 84,000 um2 | 9,579 um2 (tru_bank, 121.5 x 78.84 um), 7,663 um2 (tru_tx, 97.2 x 78.84 um), 80,450 um2 (top rebuild, 633.96 x 126.9 um, 5.0 to 1) |
| Channels between partitions | at most 12 um | 8.1 um in the rebuild's floorplan |
| Max transition | 150 ps | sign-off electrical passes at every level; top at 7725abc: no pin over 150 ps (the flow's flavor ECO made 3 drivers faster); earlier top runs: 4afd856 348 pins over, 901e38a 92, 52deaf8 11 (up to 171.5 ps) |
| Clock slew at registers | 60 ps at TT | 32.7 ps (tru_bank), 32.6 ps (tru_tx), 34.5 ps (tru_top at 7725abc; 62.8 ps at 52deaf8, on a leaf whose 4 far registers now have a buffer of their own) |
| Port registers against the clock mean | 5% of the period, 47.15 ps | 17.8 ps (tru_bank), 14.2 ps (tru_tx); top at 7725abc: within 27.0 ps of the mean in sign-off (clock skew 61.7 ps at SS) |
| Static IR drop | 1.0% per partition, 2.0% at the top | 0.74% (tru_bank), 0.53% (tru_tx), fed at the crossings of the top's new grid (sign-off at 1f137a7); top at 7725abc: 1.79% on VDD (worst inside u_tx) and 1.52% on VSS, fed at the 116 and 165 points of power.sources; 2.32% and 2.54% with each partition's own (targets script, limit 3%) |
| DRC, LVS | no errors | 0 and clean at both partitions; top at 7725abc: DRC finds no marker on the 167 of the die's 832 windows judged, and LVS passes (the metal traced to the cells' pins; the kit has no LVS deck) |
| Hold cells | well under 10% of cell area | 1,142 (6.4%) in tru_bank, 1,449 (3.9%) in tru_tx, 2,222 (5.4%) in tru_top at 7725abc (targets script) |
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
| tru_top | 721 at SS (484 after 341 drivers changed flavor) | 971 of 33,462 (2.90%): 539 added, 432 resized; SLVT 10.9%, hold buffers 5.84% of cell area | after three passes and the setup step by flavor: setup +5.8 ps at SS, hold +3.1 ps at FF, 22 pins over 100 ps | SIGNOFF FAIL, 27 checks passed (setup +5.8 ps at SS, hold +3.1 ps at FF with 10 ps of uncertainty; LVS, parasitics, frozen and equivalence pass); routing fails on 2 corner spacing markers and DRC on 1, each between a signal wire and a clock wire, and electrical on 22 pins up to 193.1 ps |

Every B row is from the release build at 58f87ef (runs/release.rst, last section), whose partition B sign-offs gave exactly the figures of the earlier runs at d759bd7 and 1f137a7 (runs/eco_tru_bank.rst, runs/eco_tru_tx.rst, last sections). The ECO's routing gives the router the nets of the cells beside each touched cell in its row and the rows above and below, and runs pin_access first; tru_bank then routed without a router stop, while tru_tx's router still stopped with DRT-1231 on an untouched pin and routed every signal net again, as in every earlier round. At the top only the touched cells' nets are routed again, in a session of their own with every clock net held as fixed wiring, and from the second pass on once more with the clock nets free, which stands only if every clock net is still whole (runs/eco_tru_top.rst, last section). B rests on an A that is signed off at every level. The top's B is not signed off: this was the third attempt, after 7b5b832 and d8fdfb5, and its misses stand in signoff/pending.

## Open

- The count of long nets across the bands (checks/band_tracks.py), run on 7725abc's placement, fails its 50% aim: 98% of the M4 and M6 tracks at the south band's fullest point (x = 428.5 um, over u_bank2) and 74% in the north band; 50% would need 171 and 128 rows. Global routing had no overflow on any layer (18.4% of all resources, the bands' wires also on M2, M3, M5 and M7) and detailed routing ended clean.
- The partitions' Liberty views, which the top's sign-off reads in both steppings, carry the 5% derate of the partition's own input path and tree in their setup and hold arcs (flow/common/abstract.tcl), one figure for each input port, transition and corner, taken from that port's worst path; their clock-to-output and clock tree arcs stay nominal, since the top derates them as cell delays. The top's sign-off figures above were read with views written at nominal delay, whose setup arcs stood 9.3 to 21.0 ps and hold arcs 11.2 to 17.9 ps below the derated figure at SS on tru_bank's ports (runs/view_derate.rst), and they have not been read again with the new views. Flat timing, which reads every level's netlist and rests on no view, passed on A at 58f87ef. B's flat timing (`make flat-timing-b`, run by `make signoff`) has not run yet and stands in signoff/pending as flat_timing_b. The top's own views, written by the same script, were not rebuilt on this machine.
- The global route stage skips antenna repair, since the platform has no diode cell and sign-off's antenna check finds no antenna rules in the kit.
- The top's feed points and the partitions' crossing points are generated from the top's floorplan (flow/tru_top/power_sources.py, flow/common/partition_sources.py); tru_bank is fed at u_bank0's M7 phase, and the other three banks stand at other phases.
- Stepping B at the top is not signed off (signoff/pending rows tru_top_b:*). In the release build at 58f87ef its sign-off passes slack (+5.8 ps setup at SS, +3.1 ps hold at FF with 10 ps), LVS, parasitics, frozen, equivalence, clocks and IR, and the touch report passes (2.90%). It fails routing on two corner spacing markers and DRC on one M3.S.6 marker at the same place, each between a signal wire of the third ECO pass and a clock wire that its router held fixed; the release route that mends such markers (45 to none in the second pass) left clock_trunk_3_net open in the third pass, so the held result stood. Electrical fails on 22 pins over 100 ps: the 17 sinks of clock_tap_u_bank3_delay_net23187 (110.0 ps in A, 141.5 ps at SS after it took the trunk's rule and was routed again) and five signal nets that each pass buffers on placement estimates and finds over again once routed (worst wire22404/A, 193.1 ps). Three attempts (7b5b832, d8fdfb5, 5d87ac3) each ended with a few such markers and pins; the best figures are 2 routing markers (this run) and 19 pins up to 127.3 ps (d8fdfb5). `make handoff` built both steppings' views of every level, the top's B views from this database that is not signed off (its manifest gives each run's verdict). v1.0 is tagged on this state, with the top's B not signed off.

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
