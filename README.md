# Manakin-TRU

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop-response headers into 256-bit flits for the die-to-die adapter, reassembles the half-line beats that return out of order into 64-byte lines, and releases the lines to the mesh, ordered-class reads in request order and the rest in turn across four banks.
It is built for ASAP7 at 943 ps as a top level (tru_top) with two hardened partitions, tru_tx once and tru_bank four times, and 14 SRAM macros.

![tru_top placed in its new shape](runs/tru_top_placed.png)

The layout is not signed off. Both partitions, rebuilt 78.84 um tall for the top's 22.95 um bands, end `SIGNOFF PASS` in the sign-off command on their own GDS, and so does stepping B of both partitions. All four were made again from an empty build at d759bd7: the partitions' A repeated their figures, and both B were made with the present ECO script. The top, rebuilt on its new floorplan (633.96 x 126.9 um) with the designed clock trunk, the snoop queue and fab_out pins at the east end of the north band, and 15% of M4 to M7 held back at global routing, routes globally with no overflow and in detail with no violation, and its final database misses setup by 49.3 ps at SS and hold by 16.6 ps at FF. A route ECO on that database made setup worse and left two clock trunk nets open, so it is out of the flow. The top's first sign-off run in this shape, at 4afd856, ends `SIGNOFF FAIL` with 22 checks passed (equivalence, parasitics, benches, coverage and mutants among them; clocks, routing and LVS pass too, and failed only on pending rows that this result made stale, now removed); slack, electrical, IR drop and DRC stay open. What is open stands in signoff/pending and in the list below.

RTL freeze: the RTL is frozen at commit e123eed. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Partition figures are from their sign-off runs at commit d759bd7 on layouts made from an empty build, which repeated those of 29b06e1 (runs/route_tru_bank.rst, runs/route_tru_tx.rst, runs/eco_tru_bank.rst and runs/eco_tru_tx.rst, last sections). Top figures marked "first build" are from the top's sign-off run at f8ad308 on the layout built at ef5375a (runs/route_tru_top.rst); those marked "rebuild" are from the top made from the same empty build (d759bd7 to detailed routing, 4afd856 for the final stage): the flow's own reports at global routing (runs/grt_bands_tru_top.rst, section "G: less held back on M4 to M7") and on the final database (timing_final.rpt, runs/route_tru_top.rst, last section), and its sign-off run at 4afd856 (its figures are the tru_top rows of runs/signoff.csv). Paths through the SRAMs and register files rest on the kit's typical-only Liberty with a 10% derate, so their slack is an estimate.

| Target | Specification | Measured |
|---|---|---|
| clk_core setup at SS, 5% OCV | 943 ps | sign-off: tru_bank +104.2 ps, tru_tx +122.9 ps; top, first build -1,883.6 ps; top, rebuild: met after the tree, -57.6 ps after repair at global routing (17 endpoints), -49.3 ps on the final database (19 endpoints, the worst at the snoop queue's entry clock gates); sign-off: -49.3 ps (19 of 8,651 endpoints) |
| Hold at SS and FF | 5 ps uncertainty | sign-off: tru_bank +7.4 ps, tru_tx +9.0 ps (both at FF); top, first build -271.3 ps at FF; top, rebuild: +100.3 ps at SS and +43.3 ps at FF at global routing, -16.6 ps at FF on the final database (14 endpoints); sign-off: -16.6 ps at FF (10 endpoints, the worst in u_config), and removal -83.4 ps at SS in shift mode on rst_cfg_n into the clk_cfg reset synchronizer |
| Cells placed | about 109,000 | 11,367 in each tru_bank and 21,978 in tru_tx in layout (with taps, trees and hold cells); top 27,948 in the rebuild's final database |
| tru_tx / tru_bank / tru_top cells synthesized | 21,000 / 19,000 / 12,000 | 19,282 / 9,057 / 11,434 |
| Utilization at placement | 53% per partition | 52.3% (tru_bank), 53.2% (tru_tx); 54.1% and 57.7% in the final layouts |
| Die area | at most 9,750 / 7,800 / 84,000 um2 | 9,579 um2 (tru_bank, 121.5 x 78.84 um), 7,663 um2 (tru_tx, 97.2 x 78.84 um), 80,450 um2 (top rebuild, 633.96 x 126.9 um, 5.0 to 1) |
| Channels between partitions | at most 12 um | 8.1 um in the rebuild's floorplan |
| Max transition | 150 ps | sign-off electrical passes at both partitions; top, first build: 5,249 pins over, most on its unbuffered scan enable, which the flow now buffers; top, rebuild: sign-off: 348 pins over at SS, 61 at TT and 51 at FF, the worst the scan_out ports (330.4 ps) |
| Clock slew at registers | 60 ps at TT | 32.7 ps (tru_bank), 32.6 ps (tru_tx); top, rebuild: 30.1 ps on the final database (sign-off's clocks check passes) |
| Port registers against the clock mean | 5% of the period, 47.15 ps | 17.8 ps (tru_bank), 14.2 ps (tru_tx); top, rebuild: -22.6 to +10.4 ps at SS and -14.7 to +8.5 ps at FF on the final database (register skew 42.4 ps at SS); sign-off's clocks check passes |
| Static IR drop | 1.0% per partition, 2.0% at the top | 0.75% (tru_bank), 0.54% (tru_tx), fed at the top's M7 crossings; top, first build 55.5% (a band rail with no via, fixed in the grid); rebuild, sign-off: 3.69% on VDD and 2.67% on VSS (static, fed at the 38 and 54 points of power.sources) |
| DRC, LVS | no errors | 0 and clean at both partitions; top, rebuild: LVS passes (the metal traced to the cells' pins; the kit has no LVS deck), and DRC on 167 of the die's 832 windows finds 16 markers of M4.W.3 and M6.W.3 (a width that is an even multiple of the minimum) in the north band, where the clock trunk's rule is twice the minimum width on M4 and M6 |
| Hold cells | well under 10% of cell area | 1,142 (6.5%) in tru_bank, 1,449 (3.9%) in tru_tx (flow final reports of the rebuild); top, rebuild: 1,930 (6.1%) after the tree, 1,986 in the final database |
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
| tru_top | not run: the ECO reads the parasitics of A's sign-off run of the same database, and the top's A sign-off run on its present layout came too late in this run for an ECO after it; that A misses setup and hold, so B would rest on an A that is not signed off | | | |

Both partitions' B runs are from an empty build at d759bd7 (`make signoff-tru_bank_b`, `make signoff-tru_tx_b`; runs/eco_tru_bank.rst, runs/eco_tru_tx.rst, last sections), with checks/eco_touch.py's counts. The ECO's routing gives the router the nets of the cells beside each touched cell in its row and the rows above and below, and runs pin_access first; tru_bank then routed without a router stop, while tru_tx's router still stopped with DRT-1231 on an untouched scan input and routed every signal net again, as in earlier rounds. The ECO's own setup figure reads far below sign-off's on the same database (-74.8 ps against +123.3 ps on tru_tx), not traced.

## Open

- The top in its new shape is not signed off. With the snoop queue and its fab_out pins at the east end of the north band (29a7961), the header bus that the queue needs leaves the receive registers eastward in the south band. With 15% of M4 to M7 held back at global routing (61bd397) the beat nets are no longer sent round the strip: -57.6 ps after repair at global routing, on the header bus's paths into the queue's entry clock gates, whose clock is about 220 ps earlier than the receive registers'. The detailed route ends with no violation (34 min on eight threads on this machine), and the final database misses setup by 49.3 ps at SS and hold by 16.6 ps at FF (sign-off at 4afd856; it also misses removal by 83.4 ps in shift mode, has 348 pins over the transition limit, 3.69% of static IR drop on VDD, and 16 DRC markers where the clock trunk's rule is twice the minimum width on M4 and M6 (M4.W.3, M6.W.3); a trial with the rule at three times the width routed clean and left no marker in the windows judged, for 7 ps less hold slack at FF, and is not yet in the flow (runs/route_tru_top.rst)). The route ECO that was to mend the last misses (flow/tru_top/route_eco.tcl) is out of the flow: with a retry on the nets that DRT-1231 names it routed without a full reroute, but its routes left setup at -161.3 ps (a header bus net behind a placement buffer, rerouted with 286.5 ps of wire) and two clock trunk nets open (runs/route_tru_top.rst, last section). A separate header register copy for the queue at the receive unit's east end (an RTL change, FR-10 of the design review) is the fix at the cause that was not tried.
- Own checks on the finals of 4afd856's sign-off runs: flat timing fails setup at SS (-49.3 ps, and -37.6 ps and -11.1 ps on paths across u_bank0 and u_bank3), hold at FF (-16.6 ps) and hold in shift mode (-83.4 ps at SS, the clk_cfg reset synchronizer's removal as in sign-off, and -53.3 ps at FF), and passes the port registers of all levels (-23.1 to +25.7 ps from the mean at SS) and the head advance (+71.9 ps); the targets script fails only the top's IR drop (3.69%, and 4.22% and 4.43% with each partition's own against 3%); the scan chain report passes at every level (the longest top chain 2,615 um); the scan shift simulation passes at both partitions, and at the top on all three levels' final netlists (24 chains, 2,354 shifts).
- The count of long nets across the bands (checks/band_tracks.py) still reads 85% of the M4 and M6 tracks in the south band and 100% in the north band at their fullest points, against the 50% aim; global routing carries the rest on M2.
- The global route stage no longer allows congestion (5e5e193: its stage run again without it gave the same log and timing); it still skips antenna repair, since the platform has no diode cell and sign-off's antenna check finds no antenna rules in the kit, and check_antennas after detailed routing found 0 violations on the rebuild.
- The top's feed points and the partitions' crossing points are generated from the top's floorplan (flow/tru_top/power_sources.py, flow/common/partition_sources.py); tru_bank is fed at u_bank0's M7 phase, and the other three banks stand at other phases.
- Stepping B: both partitions' B are signed off. The top's B has not been run; it needs a route ECO that leaves the clock trunk alone, and would rest on an A that is not signed off.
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
