# Manakin-TRU

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop-response headers into 256-bit flits for the die-to-die adapter, reassembles the half-line beats that return out of order into 64-byte lines, and releases the lines to the mesh, ordered-class reads in request order and the rest in turn across four banks.
It is built for ASAP7 at 943 ps as a top level (tru_top) with two hardened partitions, tru_tx once and tru_bank four times, and 14 SRAM macros.

![tru_top placed in its new shape](runs/tru_top_placed.png)

The layout is not signed off. Both partitions, rebuilt 78.84 um tall for the top's 22.95 um bands, end `SIGNOFF PASS` in the sign-off command on their own GDS, and stepping B of tru_bank ends `SIGNOFF PASS` too; tru_tx's B passed every check but two pending rows that its own result made stale, and is being judged again. The top has been rebuilt on its new floorplan (633.96 x 126.9 um) with the designed clock trunk and the snoop queue and fab_out pins at the east end of the north band (29a7961), and with 15% of M4 to M7 held back at global routing in place of the platform's 25% (61bd397) it routes globally with no overflow and in detail with no violation. On its own extraction of that route it misses setup by 49.3 ps at SS and hold by 12.5 ps at FF; the route ECO of the final stage repairs them (293 cells added, 20 resized), but its rerouting had not ended when this was written, so the rebuild has no final database, GDS or sign-off run. The top's last sign-off run is of its first build (16.2 um bands), which ended `SIGNOFF FAIL`. What is open stands in signoff/pending and in the list below.

RTL freeze: the RTL is frozen at commit e123eed. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Partition figures are from their sign-off runs at commit 29b06e1 on the layouts of the rebuild (runs/route_tru_bank.rst, runs/route_tru_tx.rst). Top figures marked "first build" are from the top's sign-off run at f8ad308 on the layout built at ef5375a (runs/route_tru_top.rst); those marked "rebuild" are from the flow's own reports of the top built from commit 29a7961's placement and tree, routed globally with 15% of M4 to M7 held back (runs/grt_bands_tru_top.rst, section "G: less held back on M4 to M7") and in detail (runs/route_tru_top.rst, last section), which are not sign-off figures. Paths through the SRAMs and register files rest on the kit's typical-only Liberty with a 10% derate, so their slack is an estimate.

| Target | Specification | Measured |
|---|---|---|
| clk_core setup at SS, 5% OCV | 943 ps | sign-off: tru_bank +104.2 ps, tru_tx +122.9 ps; top, first build -1,883.6 ps; top, rebuild: met after the tree, -57.6 ps after repair at global routing (17 endpoints), -49.3 ps on the extracted detailed route before the route ECO (34 endpoints: the snoop queue's entry clock gates, bank 0's search_partial) |
| Hold at SS and FF | 5 ps uncertainty | sign-off: tru_bank +7.4 ps, tru_tx +9.0 ps (both at FF); top, first build -271.3 ps at FF; top, rebuild: +100.3 ps at SS and +43.3 ps at FF at global routing, -12.5 ps at FF on the extracted detailed route before the route ECO |
| Cells placed | about 109,000 | 11,367 in each tru_bank and 21,978 in tru_tx in layout (with taps, trees and hold cells); top 27,948 at global routing in the rebuild |
| tru_tx / tru_bank / tru_top cells synthesized | 21,000 / 19,000 / 12,000 | 19,282 / 9,057 / 11,434 |
| Utilization at placement | 53% per partition | 52.3% (tru_bank), 53.2% (tru_tx); 54.1% and 57.7% in the final layouts |
| Die area | at most 9,750 / 7,800 / 84,000 um2 | 9,579 um2 (tru_bank, 121.5 x 78.84 um), 7,663 um2 (tru_tx, 97.2 x 78.84 um), 80,450 um2 (top rebuild, 633.96 x 126.9 um, 5.0 to 1) |
| Channels between partitions | at most 12 um | 8.1 um in the rebuild's floorplan |
| Max transition | 150 ps | sign-off electrical passes at both partitions; top, first build: 5,249 pins over, most on its unbuffered scan enable, which the flow now buffers; top, rebuild: 348 pins over on the extracted detailed route before the route ECO, which put 189 buffers on 191 nets |
| Clock slew at registers | 60 ps at TT | 32.7 ps (tru_bank), 32.6 ps (tru_tx); top, rebuild: 36.6 ps at global routing |
| Port registers against the clock mean | 5% of the period, 47.15 ps | 17.8 ps (tru_bank), 14.2 ps (tru_tx); top, rebuild: -13.3 to +5.7 ps at SS and -14.9 to +13.9 ps at FF at global routing |
| Static IR drop | 1.0% per partition, 2.0% at the top | 0.75% (tru_bank), 0.54% (tru_tx), fed at the top's M7 crossings; top, first build 55.5% (a band rail with no via, fixed in the grid), rebuild not analysed |
| DRC, LVS | no errors | 0 and clean at both partitions; top not checked in the rebuild, whose detailed route ended with 0 router violations |
| Hold cells | well under 10% of cell area | 1,142 (6.5%) in tru_bank, 1,449 (3.9%) in tru_tx (flow final reports of the rebuild); top, rebuild: 1,930 (6.1%) after the tree, 1,986 at global routing, 8 more from the route ECO |
| Receive throughput | 1000 flits per kcycle | 1000 (bench, test=workload, in each partition's sign-off run) |
| Transmit throughput | 1000 flits per kcycle | 1000 |
| Release throughput | 500 lines per kcycle | 500 |
| Tag return | at most 6 cycles | at most 6 cycles (targets script on the bench logs of the top's sign-off run at f8ad308) |
| Coverage | 90% of lines and branches | tru_tx 100% / 98.8%, tru_bank 100% / 100% (sign-off runs at 29b06e1); top 100% / 99.2% (`make ci` at 34fd0ca) |
| Mutants | 85% of 30, 70% of 20 in control | tru_tx 28 of 30 and 20 of 20, tru_bank 26 of 30 and 18 of 20 (sign-off runs at 29b06e1); top 29 of 30 and 19 of 20 (`make ci` at 34fd0ca) |

TAGS_PER_BANK is 64, the largest value accepted. The first estimate of 109,000 cells was high; the synthesized design is about 67,000 cells and nothing is added to reach a size (the plan gives the reason).

## Stepping B

B raises hold uncertainty to 10 ps and lowers the max transition to 100 ps, by an ECO on each level's routed A database (eco/, `make eco-LEVEL`, `make signoff-LEVEL_b`). checks/eco_touch.py reports the instances touched against 3%, the SLVT share against 35% and the hold buffers' share of cell area against 10%.

| Level | Pins over 100 ps before the ECO | Instances touched | After the ECO (its own timing, B's SDC) | B sign-off |
|---|---|---|---|---|
| tru_bank | 410 at SS | 364 of 12,366 (2.94%): 321 added, 43 resized (second round, 10% slew margin) | setup +32.8 ps at SS, hold +3.7 ps at FF, no pin over 100 ps | SIGNOFF PASS, 29 checks (setup +97.4 ps at SS, hold +3.7 ps at FF with 10 ps of uncertainty, IR 0.75%) |
| tru_tx | 1,093 at SS | 554 of 22,978 (2.41%): 532 added, 22 resized (fourth round: the third round's first pass, 7% slew margin, routed in full after DRT-1231, then a second pass of 34 added and 1 resized on its routes) | setup -73.7 ps at SS, hold -1.3 ps at FF, no pin over 100 ps | every check passed (27) but slack and electrical, which failed only on their stale pending rows (setup +121.6 ps at SS, hold +3.2 ps at FF); the rows are removed and sign-off is run again |
| tru_top | not run: the rebuild's top has no final database | | | |

The partitions' B runs are on the rebuilt A layouts signed off at 29b06e1 (runs/eco_tru_bank.rst, runs/eco_tru_tx.rst), both made with fbb60ad's ECO script (a first pass, then a second pass, a run of its own on the first pass's routes): tru_bank's second pass found nothing to repair, and its sign-off run at 6d1ed11 ended SIGNOFF PASS with 29 checks passed; tru_tx's second pass mended its 5 slew pins and its hold miss. The ECO's procedures have since moved to eco/procs.tcl (dda6e5d) with their text unchanged, and B's ECOs have not run on that commit, so make runs them again. The ECO's own setup figure (-73.7 ps on tru_tx) still reads far below sign-off's (+121.6 ps), not traced. B's sign-off figures count 10 cells of tru_bank as moved where checks/eco_touch.py counts none; with them the count is 374 (3.02%), and the difference was not traced.

## Open

- The top in its new shape is not signed off. With the snoop queue and its fab_out pins at the east end of the north band (29a7961), the header bus that the queue needs leaves the receive registers eastward in the south band; with the platform's 25% held back on every layer, global routing cleared its overflow there by sending receive beat nets round the strip (-191.7 ps after repair). With 15% held back on M4 to M7 (61bd397) nothing is sent round: -57.6 ps after repair at global routing, on the header bus's paths into the queue's entry clock gates, whose clock is about 220 ps earlier than the receive registers'. The detailed route ended with no violation in 1 h 11 min on eight threads, after the clock trunk's rule was narrowed on M5 and taken off clk_core (pre_detail_route.tcl; E's route had stood at 27 Rect Only markers there). On its own extraction it misses setup by 49.3 ps and hold by 12.5 ps (FF), with 348 pins over the transition limit. The final stage's route ECO (flow/tru_top/route_eco.tcl) repairs these, but its router stopped with DRT-1231 on a pin it had not touched, and the full reroute that follows had not ended when this was written (runs/route_tru_top.rst, last section). A separate header register copy for the queue at the receive unit's east end (an RTL change) is the fix at the cause that was not tried.
- The count of long nets across the bands (checks/band_tracks.py) still reads 85% of the M4 and M6 tracks in the south band and 100% in the north band at their fullest points, against the 50% aim; global routing carries the rest on M2.
- The global route stage no longer allows congestion (5e5e193: its stage run again without it gave the same log and timing); it still skips antenna repair, since the platform has no diode cell and sign-off's antenna check finds no antenna rules in the kit, and check_antennas after detailed routing found 0 violations on the rebuild.
- The top's feed points and the partitions' crossing points are generated from the top's floorplan (flow/tru_top/power_sources.py, flow/common/partition_sources.py); tru_bank is fed at u_bank0's M7 phase, and the other three banks stand at other phases.
- Stepping B: tru_bank's B is signed off; tru_tx's fourth round (second pass on the first pass's routes) passed every sign-off check but two stale pending rows, which are removed, and its sign-off is run again. The top's B needs the top's A final database and sign-off.
- `make handoff` builds both steppings' views with a manifest, but needs every level's sign-off run on its current layout, which the top does not have. No release is tagged.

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
