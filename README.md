# Gwyniad-UPF

Gwyniad-UPF is the 5G user-plane rule-match and GTP-U edit engine of a DPU, one slice for each 400 Gb/s port. It
takes a 128-byte header every two cycles (500 Mpps at 1.0 GHz), parses outer IPv4, UDP and GTP-U with the PDU
session container and the inner five-tuple, looks the flow up in two candidate buckets of 4 slots in different
banks, counts the winning rule and runs its two-rate meter, and removes or builds the tunnel headers with their
lengths and checksums. Misses are punted to the Arm cores. It is built in ASAP7 in three levels: the top
`upf_slice`, the header pipeline partition `hdr_pipe`, and the rule bank partition `rule_bank`, placed four times
from one abstract, with 32 SRAM macros in all.

<img src="runs/12/upf_slice_gds.png" width="420" alt="upf_slice GDS, signal metals: four banks around the spine, hdr_pipe on the south edge">
<img src="runs/15/hdr_pipe_spares.png" width="420" alt="hdr_pipe after the release 1.2 ECO, its spare cells, the ten used ones ringed">

The specification is in [doc/](doc/): the plan with its floorplan and clocking ([doc/plan.rst](doc/plan.rst)), the
ports and registers ([doc/interface.rst](doc/interface.rst)), the design review
([doc/design_review.rst](doc/design_review.rst)), verification ([doc/verification.rst](doc/verification.rst)),
integration notes ([doc/integration.rst](doc/integration.rst)) and the release 1.2 ECO plan
([doc/eco.rst](doc/eco.rst)). Runs are recorded in [runs/](runs/).

## Release 1.2

Release 1.2 is commit 8b5eb81. It changes two rules of `hdr_pipe`: an uplink packet needs PDU type 1 in byte 41, or it
is unparsed and punted, and a packet with no local address (reason 3) is dropped instead of punted
([doc/interface.rst](doc/interface.rst)). The change is a metal-only ECO on release 1.1's routed `hdr_pipe`, planned
in [doc/eco.rst](doc/eco.rst): ten spare gates rewired and 24 nets routed again, with no cell added, removed, moved or
resized. Release 1.1's RTL, testbench, constraints and flow scripts are unchanged, and the RTL, model and testbench
change is the patch [eco/release_1.2.patch](eco/release_1.2.patch), which make applies to a copy.
[doc/release.rst](doc/release.rst) says what changed from release 1.1. One `make signoff` from a clean checkout of
that commit, with an empty `build/`, rebuilt release 1.1, applied the ECO and gave SIGNOFF PASS at `rule_bank`,
`hdr_pipe` after the ECO and `upf_slice` with it, and passed every check of the project's own
([runs/17-release.rst](runs/17-release.rst)). A first release run, on commit 3148b0c, failed only the equivalence
check's bad input and is recorded as run 16.

Release 1.1 is commit 75ea952 ([runs/12-release.rst](runs/12-release.rst)) and release 1.0 is commit f6f6fb9
([runs/08-release.rst](runs/08-release.rst)). Each builds from its own checkout with `make signoff` into an empty
`build/`, as doc/release.rst describes.

## Targets and results

Every figure comes from run 17, the release run of release 1.2 at commit 8b5eb81, unless the row names another source.
Sign-off figures are the sign-off command's own (`report.json` of each level), with excerpts in
[runs/signoff/](runs/signoff/) and the recorded figures in [runs/signoff.csv](runs/signoff.csv); `hdr_pipe` is the
level after the ECO (`hdr_pipe_eco`) and the top the one with it (`upf_slice_eco`). Layout runs are tabled in
[runs/runs.rst](runs/runs.rst).

| target | specification | result | source |
|---|---|---|---|
| clock, `func` | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack at SS: rule_bank +45.5 ps, hdr_pipe +46.1 ps, top +79.0 ps; flat across all levels +36.2 ps | sign-off; `make release-flat-timing` |
| hold | 8 ps uncertainty, also at FF | hold slack at FF: rule_bank +8.9 ps, hdr_pipe +12.0 ps, top +14.6 ps; flat +12.2 ps | sign-off; `make release-flat-timing` |
| mode `shift` | scan shift at 100 MHz | setup at SS: rule_bank +9045 ps, hdr_pipe +9046 ps, top +911 ps (the reset input's 1000 ps bound); flat +916 ps; hold as in `func` | sign-off; `make release-flat-timing` |
| I/O | header input 450 ps, header output 500 ps, timestamp input 550 ps | constrained so at the slice's pins in both modes; met at every corner | `constraints/upf_slice.*.sdc`, sign-off |
| PDU type (release 1.2) | an uplink packet needs type 1 in bits 7:4 of byte 41, else reason 2, punted | every type from 0 to 15, and type 1 with each of bits 3:0 set, in mid-traffic, beside a wrong type first after a reset, checked header by header | bench runs `punt` and `reset` |
| reason 3 (release 1.2) | dropped, not punted, and sent unedited | non-local packets among hits, beside every other reason, held through output stalls, and first after a reset, checked header by header; 11 of 11 mutants of the change killed, release 1.1's RTL among them | bench runs `punt`, `backpressure` and `reset`; `make eco-mutants` |
| metal-only ECO (release 1.2) | no cell added, removed, moved or resized; rerouted nets within the plan's bound | 0 cells added, removed, resized or moved; 24 nets rerouted, bound 24; 10 spare gates used; the top's netlist unchanged | sign-off `frozen` and `goals` |
| equivalence (release 1.2) | the ECO's netlist equals the patched RTL | proved; a copy with one ECO wire on the wrong net found unequal to it | `make eco-eq`, `make eco-eq-case`; sign-off `equiv` and `rtl` |
| throughput | one header every two cycles | 2.0 cycles a header over 6,000 headers, as in release 1.1 | bench run `workload` at sign-off |
| lookup latency | at most 8 cycles without contention, identical at every bank | 8 cycles at `u_bank0` to `u_bank3`, as candidate A and B, from the bench and from the routed netlists with the ECO's `hdr_pipe` (54 lookups, table below) | `make release-check-latency` |
| port budgets | one abstract and one set of budgets for the four banks, checked against flat timing | every partition port, crossbar, spine, stream and scan, within its share on both sides at every bank instance and `hdr_pipe` (least margin 21.3 ps); at least 75.5 ps of setup (top into `hdr_pipe`'s output register; release 1.1's documents gave 157.7 ps, the least out of a partition) and 35.8 ps of hold slack across every boundary | `make release-flat-timing` |
| clock tree | one clock, skew bounded to 30 ps in each level's tree | skew at sign-off 30.0 ps (bank), 25.3 ps (hdr_pipe), 8.3 ps (top); every register of the slice between 338.1 and 433.0 ps (94.9 ps, with 5% OCV) at SS and between 204.2 and 260.8 ps at FF | sign-off; `make release-flat-timing` |
| outline | aspect 1:1 to 1.25:1; die at most 122,400 um2 (top), 17,800 (hdr_pipe), 18,600 (bank) | 366.066 x 300.510 um, aspect 1.218, 110,007 um2; hdr_pipe 183.978 x 96.120 um, 17,684 um2; bank 169.938 x 92.340 um, 15,692 um2 | sign-off `goals`; `make release-check-targets` |
| utilization at the start | 52% in the banks and `hdr_pipe` | bank 52.4%, hdr_pipe 52.0%, cells with scan flip-flops over the rows, before the spare cells | `make release-check-targets` |
| plain channels | at most 12 um | none between macros: every pin edge faces rows; strips without rows of 4.0 um below and 2.2 um above the bank's macros | doc/plan.rst, `make check-floorplan-rule_bank` |
| layers | partitions M1 to M6; top M1 to M7, one M7 track in three empty | no signal above M6 in a partition or M7 at the top; 1,907 of 1,907 reserved M7 tracks blocked and unused, and free in the slice's LEF | `make release-check-targets` |
| Vt mix | SLVT at most 25% | 0% at every level; the ten spares used are RVT | `make release-check-targets` |
| static IR drop | 3% per rail at 2.5 mW a macro: 1% in each partition, 2% at the top | rule_bank 0.19%, hdr_pipe 0.75%, top 1.44%; 2.19% at worst through hdr_pipe and the top; bank at the default activity 0.42% | sign-off `ir`; `make release-check-targets`; `make release-ir-default-activity` |
| global route | no overflow (design review R10) | release 1.1's: none at placement at any level; after the clock tree none in the bank and the top, and 3 tracks in hdr_pipe beside a spare cluster, which detailed routing clears (0 DRC); the ECO's incremental route 0 DRC | `make check-floorplan-LEVEL`, `reports/global_route.rpt`, `build/eco/hdr_pipe/eco.log` |
| cells | about 111,000 placed | synthesized 10,450 a bank, 24,230 hdr_pipe from the patched RTL (24,151 in release 1.1), 3,198 top; placed 13,268 a bank, 30,895 hdr_pipe, 6,281 top (90,248) | sign-off |
| spare cells | (hand-off) | 400 a bank, 1,216 in hdr_pipe, 160 at the top, 1.7 to 1.8% of the final cell area; 10 used in hdr_pipe by release 1.2; every row within 14.4 um (bank), 13.2 um (hdr_pipe) and 101.4 um (top) of a free spare of each type | `make release-check-targets`, `build/eco/handoff/LEVEL/LEVEL_spares.txt` |
| scan | every flop on a chain | 16 chains at the top: 2 of 1,230 a bank, 4 of 2,728 in hdr_pipe, 236 or 237 at the top, shifted through on the ECO's netlists | `make release-check-scan` |
| sign-off | SIGNOFF PASS at every level | rule_bank PASS, hdr_pipe after the ECO PASS, upf_slice with it PASS | sign-off |
| CI | within about 20 minutes | 17 passed, 0 failed in 553 s on a clean clone of the release commit with an empty HOME, run beside the release run | `.ci/run` |

### Lookup latency per bank

Measured by `make release-check-latency` on the routed netlists of release 1.2 (run 17), with the ECO's `hdr_pipe`,
from `req_valid` at `u_hdr_pipe` to its response register, and flat timing holds at every bank instance in the same
run.

| bank instance | candidate A | lookups as A | candidate B | lookups as B |
|---|---|---|---|---|
| `u_bank0` | 8 cycles | 9 | 8 cycles | 8 |
| `u_bank1` | 8 cycles | 7 | 8 cycles | 7 |
| `u_bank2` | 8 cycles | 7 | 8 cycles | 4 |
| `u_bank3` | 8 cycles | 4 | 8 cycles | 8 |

## What is closed and what is open

Closed: the specification and its reviews, the reference model, the RTL at full size with four slots a bucket (frozen
since commit 3fdb636), the self-checking testbench, coverage and mutants above their bars at every level, constraints
for both modes, synthesis, scan, floorplans at 52% starting utilization, spare cells, placement, clock trees, routing,
GDS, abstracts and hand-off views at every level with constraints that load on their own, equivalence of every level's
routed netlist to its RTL, flat timing with both sides of every partition port judged against its budget, the scan
shift through every chain, the per-bank lookup latency and the reset check on the routed netlists, the IR-drop split
and the bank's drop at the default activity, and SIGNOFF PASS at all three levels in one clean run. Release 1.2 adds
the change of the PDU type and reason 3 as a metal-only ECO, planned, reviewed (design review E1 to E16), proved
equal to the patched RTL, tested by the patched bench and its mutants, and signed off at every level.
[signoff/pending](signoff/pending) is empty.

Open, and listed in doc/release.rst with its reason: the SRAM timing and power rest on typical-only models derated by
10%; dynamic IR drop, power at SS and FF and the clock at TT across the slice were not measured; the top's flow holds
its side of the port budgets with the slow corner's partition latency at every corner (design review C2); the
bank's clock skew sits at the plan's 30 ps bound; global route leaves 3 tracks over in `hdr_pipe` after the clock
tree, which detailed routing clears; and sign-off's frozen check cannot take the top's unchanged layout as its own
start, so the top's `[frozen]` table holds its netlist against release 1.1's and its placement rests on the copy of
release 1.1's layout.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It applies release 1.2's patch to a copy of the design and
shows that a stale patch is refused, runs the sign-off command's lock, design, bench, coverage and mutant checks at
every level and the lock, design and bench checks of the patched design, takes `hdr_pipe` through global placement
and the scan stitch with its constraint, macro and supply checks, proves that netlist equal to the RTL, runs the
floorplan check and the checks' own bad-input cases, builds the partitions' views and runs an early sign-off of every
level. It ends with the count of steps passed and failed.

`make handoff` builds release 1.1's levels from a clean checkout to GDS, applies the release 1.2 ECO to `hdr_pipe`,
assembles the released design in `build/eco/` and writes its hand-off views (GDS, LEF, Liberty by corner, netlist,
SPEF, constraints by mode and corner, the spare cell lists with the used spares marked, and the slice's flat netlist)
into `build/eco/handoff/`, with a `MANIFEST` of each view, the commit and the make target, and loads every constraints
file in a plain timer. `make eco-eq` proves the ECO's netlist equal to the patched RTL. `make release-TARGET` runs any
of the project's checks on the released design: `flat-timing` (flat timing across the three levels, with both sides of
every partition port against its budget), `check-targets` (SLVT share, outline, start utilization, pin edges, layers,
the M7 reservation in the layout and in the slice's LEF, the IR split and the spare cells), `check-netlist` (scan
shift through every chain, unknown control outputs after reset, and the lookup latency of each bank instance, all on
the routed netlists) and `ir-default-activity` (the bank's static drop at the default activity). `make signoff` does
all of this, runs the sign-off command on `rule_bank`, `hdr_pipe` after the ECO and the top with it, the floorplan
check of each level, `make eco-mutants`, and then each check's bad inputs from `tests/cases/`, which must fail.
`make congestion-map-LEVEL`, `route-LEVEL`, `gds-picture-LEVEL` and `release-spares-picture-LEVEL` draw the pictures
in `runs/`. `build/` may be a link to a folder with room for about 6 GB, and the flow is deterministic: a clean build
reproduces every layout bit for bit.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. Synthesis, layout,
simulation and the equivalence check run on the tools described in [tools/README.rst](tools/README.rst), with their
versions and which step each runs. Pictures use OpenROAD and KLayout, and the GDS merge KLayout, on the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).
