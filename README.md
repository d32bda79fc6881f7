# Manakin-TRU

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop-response headers into 256-bit flits for the die-to-die adapter, reassembles the half-line beats that return out of order into 64-byte lines, and releases the lines to the mesh, ordered-class reads in request order and the rest in turn across four banks.
It is built for ASAP7 at 943 ps as a top level (tru_top) with two hardened partitions, tru_tx once and tru_bank four times, and 14 SRAM macros.

![tru_top routed at 81fb9ee](runs/tru_top_routed.png)

The RTL was changed at every level since the last signed-off build (RTL freeze, below). The last `make signoff` from an empty build folder ran on 81fb9ee's files for every stage of A (runs/release.rst, section Build at 81fb9ee with the top's B routing mended). Every level ends `SIGNOFF PASS` in A, tru_bank and tru_tx also in B, and scan shift and the targets script pass. The top's B was then run by hand on that build's A, with the partitions' B views of 2cc5068, the top's B scripts of c619404 and the finish step of 9d9cba5 run once more on the finished database (runs/eco_tru_top.rst, last two sections): it ends `SIGNOFF PASS` tru_top_b, B's flat timing passes in both modes, and the touch report passes. The design is not signed off: flat timing of A fails one path by 8.6 ps at SS (u_snoop.search_partial[9] into u_bank0), and no single `make signoff` has run through B; the top's B above was run by hand, in steps that a `make signoff` would run otherwise (the finish step once, with the new settings). The current commit's partition views are tables over the pins' transitions (from 2cc5068), and the top has not yet been closed on them: `make signoff` from a clean checkout rebuilds the top on them, and three such runs stopped at the global route stage with setup misses on scan paths into u_bank3 (runs/release.rst, last section). The last build in which every A level passed with the scripts is 58f87ef, on the RTL before these changes (runs/release.rst, section Release build at 58f87ef); v1.0 is tagged there. What is open stands in the list below.

RTL freeze: the RTL is frozen at commit e123eed. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Changes since: 70fb995 registers the snoop slot kinds from the receive pin register (reason: the top's sign-off at 4afd856, setup -49.3 ps on the snoop queue's entry clock gates); 4d2d0c0 shares release picks between the order queue head and the bank offers, and f58bf70 keeps a bank's offer on a line until it is picked (reason: bench run fairness, in which an other line and the snoop held with it never left under a steady ordered stream, and complete lines waited for thousands of releases under a steady backlog); 33f5ed7 opens a reused tag to beats only from the cycle in which the new read's first legal beat can arrive (reason: bench run late_arrivals, a stray beat up to six cycles after a line's release written into the next read of its tag); 909c1fc holds a read or snoop response only behind writebacks sampled before it (reason: bench run late_arrivals, a read and a response held by a stream of later writebacks); df7fad3 takes the configuration reset out of the ERRORS clear in clk_core (reason: an asynchronous reset reached clk_core flops through logic); bf88607 keeps only the valid content of T's tag offer register out of the free tags it searches (reason: a tag returned alone while no other was free stayed unallocatable for over 100 cycles in a bench step); ca9ad7a gives each bank a second offer, the next complete line, which the scheduler takes while the first is masked as picked (reason: one bank alone released a line every four cycles, half the release rate of the specification); afad4cd adds a copy of link_active for the snoop slot registers (reason: the top's sign-off at c9445b8, setup -143.7 ps on those registers).

## Targets and results

Figures are from the build of 81fb9ee (runs/release.rst, last section): the sign-off runs of every level, flat timing and the targets script. Figures of the last build that passed at every level, 58f87ef on the RTL before the changes, are in the sections before it, and in runs/signoff.csv's history. Paths through the SRAMs and register files rest on the kit's typical-only Liberty with a 10% derate, so their slack is an estimate.

| Target | Specification | Measured |
|---|---|---|
| clk_core setup at SS, 5% OCV | 943 ps | sign-off: tru_bank +11.7 ps, tru_tx +54.1 ps, top +14.5 ps; flat timing -8.6 ps in func mode (u_snoop.search_partial[9] into u_bank0), passes in shift mode |
| Hold at SS and FF | 5 ps uncertainty | sign-off at FF: tru_bank +9.2 ps, tru_tx +9.9 ps, top +3.8 ps; flat timing +9.2 ps at FF, passes in both modes |
| Cells placed | about 109,000 | 12,854 in each tru_bank and 22,863 in tru_tx in layout (with taps, trees and hold cells); top 29,656 in the sign-off run |
| tru_tx / tru_bank / tru_top cells synthesized | 21,000 / 19,000 / 12,000 | 19,868 / 10,050 / 11,733 |
| Utilization at placement | 53% per partition | 53.4% (tru_bank), 54.3% (tru_tx, on the widest die its area limit allows); top 63.6% at df71d20 (the target applies to partitions) |
| Die area | at most 9,750 / 7,800 / 84,000 um2 | 9,579 um2 (tru_bank, 121.5 x 78.84 um), 7,799 um2 (tru_tx, 98.928 x 78.84 um), 80,669 um2 (top, 635.688 x 126.9 um, 5.0 to 1) |
| Channels between partitions | at most 12 um | 8.1 um |
| Max transition | 150 ps | sign-off electrical passes at every level |
| Clock slew at registers | 60 ps at TT | 35.6 ps (tru_bank), 39.8 ps (tru_tx), 30.0 ps (tru_top) |
| Port registers against the clock mean | 5% of the period, 47.15 ps | 16.7 ps (tru_bank), 12.3 ps (tru_tx), 32.0 ps (tru_top) |
| Static IR drop | 1.0% per partition, 2.0% at the top | 0.88% (tru_bank), 0.51% (tru_tx), fed at the crossings of the top's grid; top 1.71%, fed at the bumps of power.sources; 2.59% and 2.23% added up |
| SLVT share | at most 35% | 6.9% (tru_bank), 11.0% (tru_tx), 9.3% (tru_top) |
| DRC, LVS | no errors | 0 and clean at every level |
| Hold cells | well under 10% of cell area | 6.1% (tru_bank), 4.5% (tru_tx), 7.8% (tru_top) |
| Receive, transmit and release throughput | 1000 flits, 1000 flits and 500 lines per kcycle | 1000, 1000 and 500 (bench, test=workload, in each sign-off run); one bank alone 500 lines per kcycle (test=fairness) |
| Tag return | at most 6 cycles | at most 6 cycles (targets script, 30 samples of test=banks, longest 6; a tag freed alone while reads wait, 288 cases in test=banks, longest 6) |
| Coverage | 90% of lines and branches | tru_tx 100% / 98.8%, tru_bank 100% / 100%, top 100% / 99.2% |
| Mutants | 85% of 30, 70% of 20 in control | tru_tx 96.7% and 100%, tru_bank 100% and 90.0%, top 100% and 100% (sign-off runs of this build) |
| Allowed skew between clk_cfg and clk_core at the pins | (stated by the block) | 25 ps either way, in the SDC as uncertainty on the paths between the clocks; every such path passes at SS and FF in the top's A sign-off of the build of 81fb9ee, and in the top's B layout that passed B's sign-off (runs/eco_tru_top.rst, last section) at least +26.9 ps hold at FF and +218.3 ps setup at SS |

TAGS_PER_BANK is 64, the largest value accepted. The first estimate of 109,000 cells was high; the synthesized design is about 67,000 cells and nothing is added to reach a size (the plan gives the reason).

## Stepping B

B raises hold uncertainty to 10 ps and lowers the max transition to 100 ps, by an ECO on each level's routed A database (eco/, `make eco-LEVEL`, `make signoff-LEVEL_b`). checks/eco_touch.py reports the instances touched against 3%, the SLVT share against 35% and the hold buffers' share of cell area against 10%.

| Level | Pins over 100 ps before the ECO | Instances touched | After the ECO (its own timing, B's SDC) | B sign-off |
|---|---|---|---|---|
| tru_bank | 30 at SS | 152 of 13,853 (1.10%): 136 added, 16 resized | no pin over 100 ps, hold +3.5 ps at FF | SIGNOFF PASS, 29 checks (setup +12.9 ps at SS, hold +3.5 ps at FF with 10 ps of uncertainty) |
| tru_tx | 611 at SS | 421 of 23,877 (1.76%): 385 added and 17 resized in the first pass, 17 added and 2 resized in the second; the third found nothing to repair | no pin over 100 ps | SIGNOFF PASS, 29 checks (setup +76.5 ps at SS, hold +4.9 ps at FF with 10 ps of uncertainty) |
| tru_top | 583 at SS | on the build of 81fb9ee's A, with the partitions' B views of 2cc5068 and the scripts of c619404, by hand: 291 added and 375 resized in the first pass, 83 added and 1 removed in the second, 22 added and 1 removed in the third, 3 made faster by the finish step, and 2 changed in flavor by the finish step of 9d9cba5 run again; 774 of 35,670 (2.17%: 395 added, 1 removed, 378 resized) | after the finish step run again: setup +6.5 ps at SS, hold -0.3 ps at FF, no pin over 100 ps (ECO's own extraction) | SIGNOFF PASS, 30 checks (setup +6.5 ps at SS, hold +0.74 ps at FF with 10 ps of uncertainty; routing, DRC, LVS, frozen and equivalence pass). B's flat timing passes: setup +5.2 ps at SS, hold +3.5 ps at FF |

The partitions' rows are from the build of 81fb9ee, equal to those of 3503b66's (runs/release.rst, section Build at 81fb9ee with the top's B routing mended); the top's from runs/eco_tru_top.rst, last two sections, where the run by hand is described. The touch counts are the ECO's own lines and, for the top, checks/eco_touch.py's (added, removed and resized against the instances of A's final database). The ECO's routing gives the router the nets of the cells beside each touched cell in its row and the rows above and below, and runs pin_access first. At the top only the touched cells' nets are routed again, in a session of their own with every clock net held as fixed wiring; the router's own check then judges the block with every net a net, and the signal nets of its markers against held clock wiring are routed again with keep-outs round the clock shapes (eco/stepping_b.rst, At the top; runs/eco_tru_top.rst). Up to 3503b66 the later passes routed once more with the clock nets free instead, which left clock nets open in both later passes of that build; up to c05654f a marker on M2 got no obstruction, and the same M2 marker came back after each of three rounds.

## Open

- Flat timing of A fails one path on the build of 81fb9ee: setup -8.6 ps at SS in func mode from u_snoop.search_partial[9] into u_bank0, which the top's own sign-off read through tru_bank's view at +25.2 ps (runs/release.rst, section Build at 81fb9ee with the top's B routing mended; runs/view_tables.rst). The top drives that bank pin at a 108.6 ps transition into a hold cell (HB4xp67, 140.5 ps) ahead of the bank's input buffer, and the views of that build had one figure for each check arc, taken with no transition at the pin. The views are now tables over the data and clock pins' transitions (flow/common/abstract.tcl, from 2cc5068), and read that path at -7.2 ps on that layout. The top built on them has not closed: in three runs its global route stage ended setup repair at -130.1 ps and -223.0 ps on scan paths from the west edge's scan_in ports into u_bank3, whose nets the global router took round the north band since the south band's horizontal tracks are full (runs/release.rst, section The top on the views of 2cc5068). So no layout has been finished on the views of the current commit, from which `make signoff` rebuilds the top.
- The top's stepping B passes sign-off only by hand. On the build of 81fb9ee's A, with the partitions' B views of 2cc5068 and the top's B scripts of c619404 (the clock nets held, the markers against them found by the router's own check and their nets routed again with keep-outs, now also on M2 and for up to three rounds; estimates and setup repair in every pass; the clock net over 100 ps routed on M6 and M7; eco/stepping_b.rst, At the top), its sign-off failed on one pin at 101.3 ps and a hold of -0.24 ps at FF; the finish step of 9d9cba5 (slew to B's limit and hold by flavor), run once more on that finished database, mended both, and B's sign-off then ended `SIGNOFF PASS` (runs/eco_tru_top.rst, last two sections). B's flat timing passes in both modes, every path between clk_cfg and clk_core holds at least +26.9 ps at FF and +49.1 ps at SS with the 25 ps of allowed skew (runs/crossing_probe/crossing.tcl), and the touch report passes (the top 2.17%, tru_tx 1.76%, tru_bank 1.10%). These steps ran by hand: a `make signoff` runs the new finish step once, on the third pass's database, and that has not run; nor has a `make signoff` run through B in one go. While a keep-out round routes, the held session and the round's session run side by side (up to 19.9 and 17.3 GB; the machine's memory in use peaked at 40.2 GB of 48 GiB), so `make signoff` starts the top's B only after the top's sign-off and flat timing of A, with only the scan shift and the targets script beside it.
- pl_trdy's hold at the top, the miss of the build before, is met since tru_tx delays pl_trdy by 40 ps of hold itself (tru_tx's SDC, minimum input delay of -40 ps on pl_trdy): the top's sign-off of 3503b66 reads its setup at +20.7 ps or more, and flat timing at +17.4 ps. The comment beside that constraint gives the lateness of tru_tx's registers at FF as about 70 ps, from the view's reading of the build before; flat timing of 3503b66 places tru_tx's port registers 23.7 ps after the top's at FF, so the figure in that comment is the view's, not the layout's. The route ECO of flow/tru_top/route_eco.tcl, which ran at 3d71d45 (runs/route_tru_top.rst), is not run by the build.
- tru_bank's worst path at SS is now its second offer (u_offer.offer_next_index, +11.7 ps in sign-off), whose search clears the lowest candidate bit ahead of a find-first.
- The partitions' Liberty views carry the 5% derate of the partition's own input path and tree in their setup and hold arcs (flow/common/abstract.tcl), one table for each input port, transition and corner over the data and clock pins' transitions, taken from that port's worst path; their clock-to-output and clock tree arcs are nominal tables over the clock pin's transition, since the top derates them as cell delays. A view still reads a path a little differently from flat timing: the clock pin's capacitance is one lumped figure. On the top's sign-off layout of 81fb9ee a probe read u_snoop.search_partial[9] into u_bank0 at -7.2 ps through the new view against -8.6 ps flat (runs/view_tables.rst).
- The count of long nets across the bands (checks/band_tracks.py), run on 7725abc's placement, fails its 50% aim: 98% of the M4 and M6 tracks at the south band's fullest point (x = 428.5 um, over u_bank2) and 74% in the north band; 50% would need 171 and 128 rows. Global routing had no overflow on any layer (19.2% of all resources at df71d20) and detailed routing ended clean.
- The global route stage skips antenna repair, since the platform has no diode cell and sign-off's antenna check finds no antenna rules in the kit.
- The top's feed points and the partitions' crossing points are generated from the top's floorplan (flow/tru_top/power_sources.py, flow/common/partition_sources.py), and were generated again for the floorplan of c9445b8; tru_bank is fed at u_bank0's M7 phase, and the other three banks stand at other phases.
- The release model runs in 184 s on four threads on a shared machine (doc/protocol.rst, Results), within the five-minute limit of the models but not far from it.
- The scheduler's mask of a bank's second candidate never changes a pick: in a cycle in which the scheduler can pick, the mask holds one line, and when that line is the second candidate the held offer is another line, which goes first. The release model reaches the same states without it (doc/protocol.rst, Findings). The compare stays in the RTL of this build.
- Two control mutants of tru_bank survive: the resets of u_lines.load_valid_q (rtl/tru_bank_lines.sv line 126) and u_requesters.held_valid_q (rtl/tru_bank_requesters.sv line 50). Both flops are loaded from flops that are reset, so they differ only while the reset is held, where fab_rdata's data may change while fab_rdata_valid is low; the interface does not define fab_rdata then, and no test catches them. This rests on reasoning, not on a proof.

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
| `make signoff` | every level to GDS, the sign-off command on each (partitions first) with its row in runs/signoff.csv, the scan shift, flat timing and targets scripts, and stepping B's ECO and sign-off at every level with B's flat timing and the touch report; steps run side by side as their inputs allow (each partition's sign-off and B follow its own GDS while the top is built), and the top's B waits for the top's sign-off and flat timing of A, since it needs about 40 GB of the machine's 48 GiB while a keep-out round routes; about six hours from an empty build at 3503b66 (22:35 to 04:32, on 15 cores shared with a second build for its first three hours); on 81fb9ee's files, every level's A with its sign-off and the checks took from 11:45 to 15:06, and the top's B with its sign-off, flat timing and touch report 2 hours 10 minutes (21:44 to 23:54, by hand) |
| `make signoff-LEVEL` | the sign-off command on one level's built layout |
| `make eco-LEVEL`, `make signoff-LEVEL_b`, `make signoff-b` | stepping B's ECO on one level's routed A database, its sign-off, and B's sign-off of every level with the touch report |
| `make handoff` | both steppings' GDS, LEF, Liberty, netlist, SPEF and SDC by mode of each level in build/handoff/, with a manifest |
| `make band-tracks`, `make scan-chains` | the long nets across the top's bands against their tracks, and every chain's length at every level |
| `make model` | the Murphi models |
| `make xcheck` | the four-state reset check |
