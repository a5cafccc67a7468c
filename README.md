# Anoa-CAR

Anoa-CAR is the artifact-removal engine of a 4K TV picture processor. It
filters the luma of a 3840-pixel-wide picture with a small three-layer network
(184 multiply-accumulates a pixel), conditioned per 8x8 block by a map of scale
and bias that the top builds from the video decoder's side information. Four
copies of one hardened tile (`car_tile`) each filter a 960-pixel stripe, and
the top (`car_top`) holds the map generator, eight map banks behind a
crossbar, the stripe distributor, the output merger and the AXI4-Lite
registers. The kit is ASAP7, timed at SS (0.63 V, 100 C) with a 1.1 GHz core
clock (909 ps) from release 1.3 on.

![routed car_top of release 1.6 with its four tiles](doc/images/car_top.png)

Release 1.6 mends the AXI slave, which carried out an access that it held
across a core reset once the master took the response ahead of it. Such an
access is now answered with SLVERR and changes nothing, as the interface
specification says. Only the top's RTL changed (`car_top_axi`), so the tiles
keep release 1.5's layout, the top was laid out again, and `REVISION` reads
0x01060106. Release 1.6 is signed off at both levels by its release run:
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit
`92052cf` with an empty `build/` (run S13) gave SIGNOFF PASS under the
release bars at `car_tile` (29 checks) and at the released top
`car_top_eco` (31 checks), with the lock and the record check
compared, and passed all 28 of the project's steps in 65.0 minutes.
Releases 1.0 to 1.5 remain signed off (see below), and each of them has the
AXI fault that 1.6 mends.

## Targets

Figures are those of release run S13, which rebuilt release 1.6 from a
clean checkout, unless the last column names another run. The tile's
layout is release 1.5's, and S13 gave its figures exactly as runs R19 and
R21 did. Each slack names its path's class.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock | 1.1 GHz at SS (909 ps, `axi_clk` 1.818 ns), both modes, SS and FF | tile +40.7 ps setup (MAC multiply into `product`), +10.1 ps hold (a scan link from a MAC weight register); top +33.2 ps setup (side input into the holding register's data), +3.9 ps hold (`side_valid` into the holding register's `hold_valid`) | S13 sign-off |
| flat timing across both levels | same limits | setup +11.6 ps (SS, `side_data[48]` into the holding register), hold +10.1 ps (FF, a scan link inside a tile), both modes, TNS 0; `clk`/`axi_clk` crossing setup +268.1 ps (SS) and hold 59.7 and 109.6 ps (FF); SRAM inputs' least hold +29.6 ps (FF) | S13, `make flat-timing` |
| map read latency | 7 cycles without contention, every tile port to every bank | 7 cycles at all 32 pairs in simulation; 0 of 896 stage checks fail at SS and FF in flat timing (tightest setup +53.5 ps, stage 2, top port to bank request; least hold +20.6 ps, stage 6, return mux to response port) | S13, `make sim-map-latency` and `make map-latency-timing` |
| SRAM paths with the SS/TT ratio | estimate, no limit | logic ratio 1.397 (SS/TT) and 0.773 (FF/TT) from the tile's clock arrival; SRAM inputs +25.6 ps setup and +42.9 ps hold, SRAM outputs +365.9 ps setup and +139.7 ps hold | S13, `make sram-sensitivity` |
| power at TT, workload activity, `CLAMP` at 0 | tile at most 30.6 mW, released top at most 178.9 mW, top's own logic at most 36.5 mW | tile 20.2 mW, top 117.3 mW, top's own logic 16.6 mW (its cells and the banks' model, without the 20 mW allowance); standard cells alone 11.2 mW a tile and 15.5 mW at the top | S13 sign-off |
| energy per output pixel | reported, no limit | 0.222 nJ (5,117 nJ over the workload's 23,040 pixels) | S13 |
| AXI access across a core reset | interface specification, *AXI4-Lite slave* and *Resets and restart* | AXI reset test passes all 2,702 checks (144 fail on release 1.5's slave) | S13, `make sim-axi-reset` |
| output clamp | `SHIFT.CLAMP` as specified, 0 in every locked run | clamp test passes on the RTL and with the routed tile netlist in all four tiles; no beat of the twelve locked runs is made with the clamp on | S13, `make sim-clamp`, `sim-clamp-gates`, `sim-clamp-off` |
| sustained throughput | 0.93 x 4 x 31 / 184 = 0.627 pixels a cycle | 0.6615 (ratio 0.982) in the workload run | S13 sign-off |
| MAC columns | 30 to 48, planned 32 | 31 (27,703 tile cells at 1.0 ns; 31,598 at 37, 35,103 at 46) | T1 |
| tile cells | estimate 28,000 | 27,659 at synthesis at 909 ps, 312 spare cells added in placement | S13 sign-off |
| top cells | estimate 14,000 | 32,167 at synthesis of the ECO's RTL (over the estimate, see the plan), 347 spare cells | S13 sign-off |
| outlines | tile 15,700 um2, top 101,700 um2; die at most 94,000 um2 | tile 15,692 um2 (106.056 x 147.96 um, release 1.2's), top 93,581 um2 (305.91 um square) | S13 sign-off, `make check-top` |
| tile utilization | 56%: more than 55.0% and at most 56.0% of the core at synthesis | 55.75% (8,445.4 um2 of cells and SRAMs in 15,148.0 um2); 62.4% routed, 62.2% without the spares | S13 `make check-tile`, N1 `scripts/spare_map.py` |
| SLVT share | at most 28% of cells | tile 9.5%, top 1.8% of the routed cells | S13, `make check-slvt` |
| static IR drop | 3% a rail: tile 1.0%, top 2.0% | tile 0.24% (VDD) and 0.26% (VSS), top 0.93% (VDD) and 0.86% (VSS) | S13 sign-off |
| coverage | 90% of lines and branches | top 99.7% and 99.6%, tile 99.4% and 99.0% | S13 sign-off |
| mutants | 26 of 30, 14 of 20 in control | top 30 and 18, tile 30 and 20 | S13 sign-off |
| ECO (`REVISION`) | base layers, pins and outline unchanged | 0 changes, 0 cells added; 40 spares wired and 94 nets rerouted by the stage (96 counted by sign-off) | S13 sign-off (frozen) and ECO log |
| bench time | 40 s for all twelve runs | 28.2 s (tile) and 23.5 s (top) of simulation in sign-off | S13 sign-off |
| period | 0.909 ns and 1.818 ns everywhere | design files, both levels' hand-off SDCs and flat timing | S13, `make check-periods` |
| sign-off | SIGNOFF PASS at both levels, with the release bars | tile PASS (29 checks) and top PASS (31 checks) with `--release`; worst clock-pin slew at TT 25.9 ps (tile) and 27.6 ps (top), limit 60 | S13 |

Every slack, power and IR figure that involves an SRAM rests on the kit's
typical-only view of the `fakeram` macros and is an estimate. That holds for
most of release 1.4's power cut: the model charges 1.345 pJ for every clock
edge at an SRAM pin, enabled or not, and the clock gates remove those edges
in the 95% to 99.6% of cycles in which a macro is idle.

Sign-off's DRC on ASAP7 runs the flow's KLayout deck on a sample of 10 um
windows, weighted to dense wiring: 36 of the tile's 165 windows and 193 of
the top's 961 in each draw. It does not judge the rules that stock blocks
also break (12 rules at the tile, 16 at the top), and counts their markers
apart. "DRC passes" in this project means exactly that: no marker in the
judged rules of the windows drawn. In release 1.6, further draws with
`--only drc --seed 8` and `--seed 9` on the top (1,178 and 1,358 s), on run
S13's layout, found nothing either. In release 1.5, further draws with
`--only drc --seed 8` and `--seed 9` on the tile (834 and 656 s) and
`--seed 7` on the top (4,572 s, the draw that release 1.4 left unfinished),
on run N1's layouts, found nothing either. Release 1.4's draws with seeds 6
and 7 on the tile and 6 on the top, on its own layouts, found nothing.

The two top control mutants that the sign-off bench cannot kill are
explained in the verification plan: one changes only a tile port between
responses and is caught by the four-state check, and the other swaps the
two luma line memories for reads and writes alike, which no port can see.

Runs are listed in [runs/README.rst](runs/README.rst), each with its record.

## Release 1.6

Release 1.6 keeps the ports, the map latency in cycles, the locked
testbench, the period, the die and the tiles of release 1.5. Run record S13
gives the layout runs N2 to N4 and the sign-off runs R21, R22 and S13.

- The AXI slave marks every access that it holds while the core is in
  reset, and answers it with SLVERR when its turn comes, also when the
  response ahead of it is taken after the reset. A write is marked once both
  of its halves are held, so a write whose address or data alone was taken
  before the reset is carried out once the other half comes. A response that
  the slave raised before the reset completes as raised. The RTL is frozen
  at `49e6792`.
- A new test from the interface specification (`make sim-axi-reset`, a step
  of `make signoff`) holds a second write or read behind an owed response
  across core resets of 5 to 12 edges, takes half of a write before the
  reset, and presents accesses as `rst_n` rises after resets of 4 to 12
  edges. Release 1.5's slave fails 144 of its 2,702 checks, the mended slave
  none, and the mended slave with the mark tied off fails it
  (`tests/bad/axi_reset_unmarked`).
- `rst_n` must stay low across at least six rising edges of `clk`. With
  five, a reset whose pin falls just ahead of a `clk` edge that has no
  `axi_clk` edge covers only two `axi_clk` edges, the AXI readies have not
  yet fallen when the pin rises, and an access presented then is answered
  with SLVERR (found by the new test). The interface specification, the plan
  and the integration notes give six.
- The interface specification now also states the response bound counted
  from the access ahead, the read order and read point, partial strobes at
  any address, the responses across a core reset, damaged and dropped side
  records, the timing of the dropped-record count, bits without a field,
  TSTATUS's line count and when the generator waits for a slot.
- The top's final step mends the side input registers that are left with
  less than 6 ps of hold at FF after the tile branch trim
  (`flow/car_top/side_input_hold.tcl`). It works in rounds on the extracted
  layout, and gives each register a delay cell where 26 ps of setup remain,
  or else a clock buffer of its own and SLVT cells on its path. On release
  1.6's top it placed ten delay cells and gave `side_valid`'s path into
  `ready` its own clock buffer.
- The scripts of the metal-only clamp attempts M1 to M3 stand in
  `eco/clamp_attempt/`, outside the build and CI. They run at commit
  `6cae340` (M2 and M3) and `543791f` (M1).

Release 1.5 against release 1.6, from runs R19, R20 and N1 (1.5) and R21,
S13 and N4 (1.6):

| Figure | 1.5 | 1.6 |
|---|---|---|
| ECO wire at the top (`REVISION`) | 40 spares, 90 nets rerouted | 40 spares, 94 nets rerouted |
| side input hold cells at the top | none | 10 delay cells, 1 clock buffer |
| tile setup / hold | +40.7 ps (MAC `product`) / +10.1 ps (scan link) | the same layout and figures |
| top setup / hold | +41.0 ps (crossbar, bank enable) / +3.4 ps (side input, `ready`) | +33.2 ps (side input, holding register data) / +3.9 ps (side input, `hold_valid`) |
| flat setup / hold | +10.7 ps (`pix_out_ready`, merger output data) / +9.4 ps (AXI input) | +11.6 ps (side input, holding register data) / +10.1 ps (tile scan link) |
| `clk` to `axi_clk` in flat timing, setup (SS) / hold (FF) | +214.4 / 80.7 ps | +268.1 / 59.7 ps |
| map stages, tightest setup / least hold | +41.0 ps (stage 2) / +27.7 ps (stage 6) | +53.5 ps (stage 2) / +20.6 ps (stage 6) |
| top port registers against the tile registers (clock report) | -6.2 to +6.1 ps of skew (SS) | -1.5 to +11.1 ps (SS), -8.9 to +9.8 ps (FF) |
| power_mw, tile and top | 20.2, 117.4 mW | 20.2, 117.3 mW |
| standard cells alone, tile and top's own | 11.2, 15.6 mW | 11.2, 15.5 mW |
| IR drop, top VDD/VSS | 0.88/0.84% | 0.93/0.86% |
| cells at synthesis, top | 32,089 | 32,167 |
| SLVT, top | 2.0% | 1.8% |
| wire length, top | 466,710 um | 461,563 um |

Open in 1.6:

- The top's hold margin at FF is +3.9 ps, on `side_valid` into the holding
  register's `hold_valid`. Sign-off's extraction reads the side inputs about
  3 ps less hold than the flow's, which is why the side input stage aims at
  6 ps. The side input pins keep a narrow window between hold and setup.
- Flat setup is +11.6 ps, on `side_data[48]` into the holding register.
- The `clk` to `axi_clk` paths keep 59.7 ps of hold at FF in flat timing,
  against the 40 ps of skew that the integration notes allow.
- Every SRAM figure rests on the kit's typical-only view of the `fakeram`
  macros and is an estimate, the sensitivity run included.
- No spare cell has carried a logic change yet, so a metal-only change of
  the logic is still unproven on this block.
- The locked bench never sets `CLAMP`, so sign-off's coverage and mutant
  checks see the clamp only as unreached code. The clamp and AXI reset tests
  run outside sign-off.
- Sign-off's DRC judges a sample of windows, and the rules that stock blocks
  break are not judged.
- The base top's own configuration (`signoff/car_top.toml`) was not signed
  off, since its layers are judged inside the released top.
- `signoff/pending` lists that the locked cell limits are twice the
  requirements' estimates.
- Two top control mutants survive in sign-off (18 of 20, bar 14).

## Release 1.5

Release 1.5 keeps the ports, the map latency in cycles, the locked
testbench, the period, the die and the tile outline of release 1.4, and adds
`SHIFT.CLAMP` (bit 12 of tile word 0x39) as the interface specification
gives it. Run record M1 to M3 gives the metal-only attempts, and run record
S12 the release run.

- The interface specification, the reference model and the plan took the
  field first. The plan's section on the output clamp lists the cut point
  (seven bits of the pixel bus, 28 load pins), the base slack of every
  touched path and the spare cells planned by type and group.
- Ahead of the beat registers the pixel bus had 115 ps at SS, and the clamp
  needs five spare cells of 55 to 85 ps each after the latest pixel bit
  (M1, -268 ps at global route). Behind the sender's queue the port
  register has 437 ps or more, but that needs four clamps of about 27 cells
  each, and only the lane whose cells sat in the requantizer's group met
  timing (M2 and M3, down to -659 and -366 ps). The stage scripts stand in
  `eco/clamp_attempt/`.
- The clamp is now in `rtl/` where M1 put it. The tile synthesizes to
  8,445.4 um2 (55.75% of the core, +11.9 um2) and was laid out again on
  release 1.2's outline, so its pins took new places (`doc/handoff/`) and
  its insertion delay fell from 243.6 to 224.8 ps at SS. The top was laid
  out again on the new views, and `REVISION` reads 0x01050105.
- A new test from the specification (`make sim-clamp`, and
  `make sim-clamp-gates` with the routed tile netlist) hits 63, 64, 940 and
  941 before the clamp in every tile, with `CLAMP` at 0 and 1, a write
  while a picture streams, the read-back and the reset value. It was seen
  failing with the low bound at 65. `make sim-clamp-off` shows that no
  locked run makes a beat with the clamp on.
- The requantizer mutant left by run R16 (`layer2_phase[11]` stuck at 1) is
  proved equivalent at the tile's ports (`make mutant-proof`).

Release 1.4 against release 1.5, from runs R17, R18 and L6 (1.4) and R19,
R20 and N1 (1.5):

| Figure | 1.4 | 1.5 |
|---|---|---|
| spare cells used, left | none used; 312 tile, 347 top | none used in the release (113 wired in the stopped attempt M2); 312 tile, 347 top |
| ECO wire at the top (`REVISION`) | 40 spares, 121 nets rerouted | 40 spares, 90 nets rerouted |
| tile setup / hold | +28.7 ps (MAC `product`) / +12.1 ps (scan link) | +40.7 ps (MAC `product`) / +10.1 ps (scan link) |
| top setup / hold | +41.7 ps (side input, `ready`) / +6.4 ps (side input, `hold_valid`) | +41.0 ps (crossbar, bank enable) / +3.4 ps (side input, `ready`) |
| flat setup / hold | +19.5 ps (`axi_rst_n` synchronizer) / +11.1 ps (AXI input) | +10.7 ps (`pix_out_ready`, merger output data) / +9.4 ps (AXI input) |
| `clk` to `axi_clk` setup in flat timing (SS) | +53.0 ps | +214.4 ps |
| map stages, tightest setup / least hold | +61.7 ps (stage 2) / +22.0 ps (stage 6) | +41.0 ps (stage 2) / +27.7 ps (stage 6) |
| mean clock arrival at the tile's registers, SS / TT / FF (views) | 243.6 / 174.2 / 134.4 ps (L5) | 224.8 / 160.9 / 124.4 ps |
| top port registers against the tile registers (SS) | see 1.4's clock report | -6.2 to +6.1 ps of skew |
| power_mw, tile and top | 19.8, 116.2 mW | 20.2, 117.4 mW |
| standard cells alone, tile and top's own | 10.8, 15.8 mW | 11.2, 15.6 mW |
| IR drop, tile VDD/VSS and top VDD/VSS | 0.24/0.24%, 1.13/1.11% | 0.24/0.26%, 0.88/0.84% |
| cells at synthesis, tile and top | 27,362, 32,184 | 27,659, 32,089 |
| tile cells and SRAMs at synthesis, utilization | 8,433.5 um2, 55.67% | 8,445.4 um2, 55.75% |
| SLVT, tile and top | 8.2%, 3.0% | 9.5%, 2.0% |
| wire length, tile and top | 187,304, 457,583 um | 185,173, 466,710 um |

Open in 1.5:

- The job asked for a metal-only change. It was not possible on release
  1.4's tile at SS with the spare groups where they stand, so no spare cell
  of the tile has carried a change, and release 1.5 has new base layers.
- The top's hold margin at FF is +3.4 ps, on the side input into the
  holding register's `ready`, against +6.4 ps in 1.4.
- Flat setup is +10.7 ps, on `pix_out_ready` into the merger's output data.
- Every SRAM figure rests on the kit's typical-only view of the `fakeram`
  macros and is an estimate, the sensitivity run included.
- The locked bench never sets `CLAMP`, so sign-off's coverage and mutant
  checks see the clamp only as unreached code. The clamp test runs outside
  sign-off.
- Sign-off's DRC judges a sample of windows, and the rules that stock blocks
  break are not judged.
- The base top's own configuration (`signoff/car_top.toml`) was not signed
  off, since its layers are judged inside the released top.
- `signoff/pending` lists that the locked cell limits are twice the
  requirements' estimates, and the bench time.
- Two top control mutants survive in sign-off (18 of 20, bar 14).

## Release 1.4

Release 1.4 keeps the function, the ports, the map latency in cycles, the
reference model, the locked testbench, the period and the die of release
1.3. Run record H0 took release 1.3 apart, run record L1 to L6 follows the
changes, and run record S11 gives the release run.

- Sign-off's power counts each SRAM's Liberty model beside its fixed
  allowance. In release 1.3 the models' clock pins drew 11.8 of a tile's
  24.8 mW of logic and 23.7 of the top's 40.2 mW, while the macros are
  enabled in 4.5% (feature), 3.4% (luma) and 0.44% (bank) of the workload's
  cycles. Each SRAM wrapper now gates its macro's clock with the access
  enable (`test_mode` opens it), and the flow makes that gate an `ICGx4`
  ahead of the tree. At the top, the bank's gate takes the bank's own clock
  driver.
- The line-buffer windows, history, gather and read-data registers load
  once a step or less. A clock gate on each group replaces some 900 enable
  multiplexers, so the tile synthesizes to 8,433.5 um2 against 8,557.9 um2
  and sits at 55.67% of release 1.2's core. The tile's outline is now set
  in its flow configuration, and the floorplan check holds the synthesized
  area to more than 55% and at most 56% of the core and the outline to
  release 1.2's, seen failing on two bad inputs.
- The multiplier operands keep the free clock. The MAC columns are busy in
  about 98% of their cycles, and a gate in front of the multipliers would
  sit on the tile's worst path.
- The gated groups deepen the tile's clock tree (357 buffers against 276,
  insertion 255.6 ps at SS against 199.9 ps), and the top delays its own
  registers to match, so the top's clock network rose from 5.1 to 5.4 mW.
- `REVISION` reads 0x01040104 (base layers 1.4, metal 1.4), added by the
  same metal-only ECO.
- Synthesis area recovery at high effort, sizing and Vt recovery after
  routing, and fewer hold buffers were not tried: the two RTL changes met
  both the power and the area targets.

Release 1.3 against release 1.4, from runs R14, R15 and A6 (1.3) and R17,
R18, L6 and S11 (1.4):

| Figure | 1.3 | 1.4 |
|---|---|---|
| tile power: clock, sequential, combinational, macro (model + allowance) | 3.00, 7.06, 2.39, 20.37 (12.37 + 8) mW | 2.51, 6.04, 2.27, 8.99 (0.99 + 8) mW |
| tile internal, switching, leakage | 20.41, 3.84, 0.56 mW | 7.86, 3.40, 0.56 mW |
| top's own power: clock, sequential, combinational, banks' model, allowance | 5.11, 10.08, 0.30, 24.71, 20 mW | 5.37, 10.07, 0.35, 1.14, 20 mW |
| top's own internal, switching, leakage | 35.55, 3.58, 1.06 mW | 12.36, 3.50, 1.07 mW |
| power_mw, tile and top | 32.8, 191.5 mW | 19.8, 116.2 mW |
| energy per output pixel | 0.362 nJ | 0.220 nJ |
| tile cells and SRAMs at synthesis, utilization | 8,557.9 um2, 56.49% | 8,433.5 um2, 55.67% |
| cells at synthesis, tile and top | 27,977, 32,103 | 27,362, 32,184 |
| clock-tree buffers, tile and top (clock gates) | 276 (55), 459 (32) | 357 (75), 389 (40) |
| hold buffers, tile and top | 1,798 (145.0 um2), 1,950 (156.3 um2) | 1,998 (165.3 um2), 2,766 (228.2 um2) |
| SLVT, tile and top | 8.8%, 2.8% | 8.2%, 3.0% |
| IR drop, tile VDD/VSS and top VDD/VSS | 0.29/0.28%, 1.09/0.83% | 0.24/0.24%, 1.13/1.11% |
| wire length, tile and top | 189,784, 451,622 um | 187,304, 457,583 um |
| tile setup / hold | +34.1 ps (MAC `product`) / +10.2 ps (scan link) | +28.7 ps (MAC `product`) / +12.1 ps (scan link) |
| top setup / hold | +29.2 ps (side input, `ready`) / +10.1 ps (AXI input) | +41.7 ps (side input, `ready`) / +6.4 ps (side input, `hold_valid`) |
| flat setup / hold | +10.9 ps (side input) / +9.7 ps | +19.5 ps (`axi_rst_n` synchronizer) / +11.1 ps (AXI input) |

Open in 1.4:

- Nearly all of the power cut rests on the typical-only SRAM view's clock
  pin energy, so it is an estimate. The standard cells' own logic fell 13%
  in a tile (12.5 to 10.8 mW) and rose 2% at the top (15.5 to 15.8 mW).
- The top's hold margin at FF is +6.4 ps, on the side input's path into
  `hold_valid`, against +10.1 ps in 1.3. The side input's window stays
  narrow.
- The `clk` to `axi_clk` paths keep +53.0 ps of setup at SS in flat
  timing, behind the hold buffers that give them 40 ps of hold margin, so
  little is left beyond the 40 ps of skew that the integration notes allow.
- Every SRAM figure rests on the kit's typical-only view of the `fakeram`
  macros and is an estimate, the sensitivity run included.
- Sign-off's DRC judges a sample of windows, as said above, and the rules
  that stock blocks break are not judged.
- The base top's own configuration (`signoff/car_top.toml`) was not signed
  off for release 1.4, since its layers are judged inside the released top.
- `signoff/pending` lists that the locked cell limits (56,000 and 28,000)
  are twice the requirements' estimates, and the bench time.
- The top is 32,184 cells against the 14,000 estimate.
- Two top control mutants survive in sign-off (18 of 20, bar 14), as in
  1.0 to 1.3.

## Release 1.3

Release 1.3 is a 1.1 GHz speed grade of the same function, on the die of
release 1.2, from commit `e9b18e1`. The ports, the map
latency in cycles, the reference model and the locked testbench are
unchanged. Run record S8 to S10 follows the release runs.

- The periods stand once, in `constraints/clocks.tcl`: `clk` 909 ps,
  `axi_clk` 1.818 ns (still `clk` divided by two), shift 10 ns. The SDCs and
  the reset pins' bound read it, `make periods` writes `design.json`'s
  clock entries from it, and `make check-periods` fails unless the design
  files, both levels' hand-off SDCs and flat timing read the grade.
- The port budgets stay in picoseconds, so each top port's internal share
  fell by 91 ps (AXI by 182 ps). The tile's 879 ps crossing is split 540 ps
  outside and 339 ps inside.
- Release 1.2's layouts re-timed at 909 ps (run B1) failed in two classes:
  the tile's MAC paths by 61.1 ps, a ripple of full adders that synthesis
  kept at 1.0 ns, and the top's side input by 42.7 ps, behind 44 ps of clock
  derate and 191 ps of hold buffers. Synthesis at 909 ps closes the first
  (+34.1 ps). A holding register at the north pins closes the second: the
  side input pins load `car_top_side_input` with `side_ready` from a flop,
  and the generator decodes a record as it takes it, so a record's timing
  in cycles at the ports is as before. The RTL is frozen at `08b1bc3`.
- The side input pins' paths must fit a narrow window between hold at FF
  and setup in flat timing, which reads them about 25 ps worse than the top
  alone. The flow's SDC lets repair see them 5 ps later for hold and 25 ps
  later for setup (runs A2 to A5). Repair also gives SRAM inputs 10 ps more
  hold margin than flops. These are the last timing fixes, and they are part
  of the base flow.
- The 909 ps synthesis needs 0.9% more area, and at 56% utilization the
  tile would be 15,836 um2, over the specification's limit of 15,700 um2
  (run R13). The tile keeps release 1.2's outline at 56.5%, so the die and
  the column are those of release 1.2.
- `REVISION` reads 0x01030103 (base layers 1.3, metal 1.3). In the release
  run S9 the ECO stage put the select flop on a gated clock leaf, which the
  ECO's equivalence proof caught. The stage now takes an ungated leaf.
- `make sram-sensitivity` scales the SRAM arcs by the logic's corner ratio
  and reports the SRAM paths' slacks as estimates; none is negative.

Open in 1.3:

- The side input pins keep the least setup margin: +29.2 ps at the top and +10.9 ps in flat timing, from `side_valid` into the holding register's `ready` flop, with +9.7 ps of hold in flat timing. The window is
  narrow, so a placement change can move either end of it.
- The tile's utilization is 56.5% against the requirement's 56%, because
  the locked outline limit binds first.
- Every SRAM figure rests on the kit's typical-only view of the `fakeram`
  macros and is an estimate, the sensitivity run included.
- Sign-off's DRC judges a sample of windows, as said above, and the rules
  that stock blocks break are not judged.
- The base top's own configuration (`signoff/car_top.toml`) was not signed
  off for release 1.3, since its layers are judged inside the released top.
- `signoff/pending` lists that the locked cell limits (56,000 and 28,000)
  are twice the requirements' estimates.
- The top is 32,103 cells against the 14,000 estimate.
- Two top control mutants survive in sign-off (18 of 20, bar 14), as in
  1.0 to 1.2.

## Release 1.2

Release 1.2 is built from commit `40403a3` (run S7). It keeps the
function, the tile area and the targets of release 1.1 on a die 8% smaller,
and is signed off at both levels. `make signoff` built its hand-off in S7
from these layouts (run record S7 has the table of 1.1 against 1.2).

- The tile is 147.96 um high (`n = 68` in `1.08 + 2.16n`) and 106.056 um
  wide at the same 56%, so the central column is 93.8 um and the die 305.91
  um square (93,581 um2, against 101,678 um2). The outline study (run O1)
  compared it with two others at placement and global route before any was
  routed. The bank pin channels are 9.46 um, and bank signals that find no
  room in them run over the banks on M5 and M7 after an M6 jog, as the
  plan's floorplan section now states with a budget of the column's rows.
- The smaller die loses the VDD bump column at 312.5 um (108 feed points
  instead of 126), and the top's drop read 2.02% on release 1.1's grid. M8
  now has straps of 2.0 um twice as dense, and the drop is 1.02% (VDD) and
  0.80% (VSS) in S7.
- `REVISION` reads 0x01020102 (base layers 1.2, metal 1.2), added by the
  same metal-only ECO on the new base.
- Every spare tie cell drives a net of its own in the base, so the ECO adds
  no cell in sign-off's count (release 1.1 counted 2, see run record S6).
- Repair in the flow gives the paths between `clk` and `axi_clk` 40 ps more
  hold uncertainty, because on the new outline their hold slack had fallen to
  32.5 ps at FF, which would have cut the 40 ps of skew that the SoC may
  leave between the two clock pins. It also gives the pixel inputs and the
  top's own scan inputs 15 ps more hold margin. The pixel inputs' least
  hold slack at FF went from +3.5 ps (1.1, `pix_in_data[35]`) to +17.4 ps,
  and the scan inputs keep +26.1 ps (run record S7). The top's least hold
  slack at FF is now +9.6 ps, into bank 6's enable pin.
- Each bank clock pin has a clock buffer of its own beside the nearest
  register leaf, sized to that leaf's arrival. On the register leaves
  themselves a bank pin, 25 fF, took the leaf's clock-pin slew to 60.6 ps
  at TT in run S6, over sign-off's 60 ps; the worst clock pin of the top
  now sees 32.3 ps. Hold is repaired after global routing only, which
  took about 970 hold buffers out of the column and gave the top's setup
  +48.3 ps and flat timing +24.4 ps (run record C1 and C2).
- The flow's port buffering left `axi_rst_n` without a buffer, which
  sign-off found once a repair buffer no longer covered it by chance (run
  R8). The top now buffers every input that has none, as the tile did.

`make signoff` builds the tile, the base top, the ECO and everything else. In
run S6, on commit `8cbf7a8`, it passed 20 of its 21 steps, all but the top's
sign-off, which failed the clock-slew item above. In run S7 it passed all 21
in 61.7 minutes with `--release`. `runs/signoff.csv` holds the tile's
figures of run R11 and the top's of run R12, whose layouts S7 reproduced.

Open in 1.2:

- The top's setup margin is +48.3 ps at SS against +63.3 ps in 1.1, and
  +24.4 ps in flat timing against +31.4 ps, on the paths from the side
  information inputs into the map generator's record registers, whose
  550 ps input budget leaves them what the derates of the clock latency do
  not take (run record C1 and C2).
- The top's least hold slack at FF, +9.6 ps (and +9.7 ps in flat timing),
  runs into the enable pin of bank 6, whose timing view is an estimate.
- Every SRAM figure rests on the kit's typical-only view of the `fakeram`
  macros, with a 10% derate, and is an estimate.
- Sign-off's DRC judges a sample of windows, as said above, and the rules
  that stock blocks break are not judged.
- The base top's own configuration (`signoff/car_top.toml`) was not signed
  off for release 1.2, since its layers are judged inside the released top.
- `signoff/pending` lists that the locked cell limits (56,000 and 28,000)
  are twice the requirements' estimates.
- The top is 32,267 cells against the 14,000 estimate.
- Two top control mutants survive in sign-off (18 of 20, bar 14), as in
  1.0 and 1.1.

## Earlier releases

Each release is built by `make signoff` on a checkout of its commit. No tag
marks a release.

| Release | Commit | Run | Die | REVISION |
|---|---|---|---|---|
| 1.0 | `a96ca9e` | S2, release runs R1 and R2 | 318.87 um | none |
| 1.1 | `8a7bbcf` | S4 | 318.87 um | 0x01000101 |
| 1.2 | `40403a3` | S7 | 305.91 um | 0x01020102 |
| 1.3 | `e9b18e1` | S10 | 305.91 um | 0x01030103 |
| 1.4 | `77b0cce` | S11 | 305.91 um | 0x01040104 |
| 1.5 | `22728dd` | S12 | 305.91 um | 0x01050105 |
| 1.6 | `92052cf` | S13 | 305.91 um | 0x01060106 |

Release 1.1 added the spare cells (312 in the tile, 347 at the top), the
`REVISION` register by a metal-only ECO that wired 40 spares and rerouted 108
nets (run S4's ECO stage; sign-off's frozen check counted 114), the
`BUFx16f` drivers of the clock leaves that take a bank clock pin, and a
faster testbench with the same checks (run record S3 and S4). Commit
`703bd89` added release 1.0's notes and changed no file that the layouts or
sign-off read. Likewise commit `592f673` added release 1.2's notes from run S7
after `40403a3`. The commits after `77b0cce` add release 1.4's notes,
pictures and the pending list's bench-time figures, and change no file that
the layouts read, and so do the commits after `22728dd` for release 1.5
and after `92052cf` for release 1.6.

`make handoff` builds the hand-off under `build/handoff/` after `make
signoff`: GDS and LEF abstract of both levels (the top from the ECO layout),
Liberty at SS, TT and FF, netlists, SPEF at the slow and fast corners,
standalone SDC for each mode and corner, the tile pin order for R0 and each
placed copy, the port budget table, the flat timing and map-latency reports
and a manifest with the run and commit. `doc/integration.rst` describes them,
and the pin order and port budgets are also committed in `doc/handoff/`. A
user of the block reads the standalone SDC of the hand-off. The SDC in
`constraints/` is the flow's and sign-off's, and sources a helper of the
sign-off command. To rebuild everything from a clean checkout:

    make signoff SIGNOFF_FLAGS=--record
    make handoff

## Test

    make ci

`make ci` (which `.ci/run` calls) builds the test cases from the reference
model and runs the sign-off command's bench, coverage and mutant checks at
both levels. It takes the tile from synthesis through floorplan, scan,
placement with its spare cells, to GDS and timing views, with the floorplan,
scan, pin-track and SLVT checks and their bad inputs, proves the placed
netlist equal to the RTL, and runs the early sign-off. It then takes the top
through placement with its floorplan check and early sign-off, and runs
the ECO's patched testbench. It ends with a line `N passed, M failed`.
It took 17.6 minutes on a clean clone of `0aee9bf` with an empty HOME (6
passed, 0 failed, run CI11), at low priority while a DRC draw shared the
machine, and 14.7 minutes on `92052cf` beside run S13 (run CI10).

`make signoff` rebuilds every level from a clean checkout to GDS, with the
base layout, the ECO and the hand-off, and runs the sign-off command at the
tile and at the released top and the project's own checks (outside CI): the
four-state X check, the full-picture simulation, the map latency in
simulation and in flat timing, scan shift through every chain of both
levels, flat timing, the map stages and the SRAM sensitivity in flat timing,
the clock arrivals at the tile ports, the floorplan and SLVT checks, the
hand-off views (`make handoff`), the period check, the equivalence proofs
of the routed netlists, the clamp tests, the AXI reset test and the mutant
proof. Run S13 took 65.0 minutes.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS at every level counts. Synthesis, placement
and routing, simulation and equivalence run on the team's tools, named with
their versions and steps in [tools/README.rst](tools/README.rst). The layout
scripts run on OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
the testbench on Verilator and the simulator, the reference model on Python 3
with NumPy, and pictures on OpenROAD. `patch` applies the ECO's patches.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), port budgets, review table, verification plan, integration notes, and the generated tables of the hand-off (`doc/handoff/`) |
| `rtl/` | SystemVerilog, one module per file, as frozen for release 1.6 (`49e6792`) |
| `eco/` | the ECO's RTL and testbench changes as patches, and the scripts of the metal-only clamp attempts (`eco/clamp_attempt/`, outside the build) |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the reference model and test-case generator |
| `tests/` | case definitions, own benches, and bad inputs for the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks, reports and hand-off |
| `signoff/` | sign-off configurations, the specification's limits and open items |
| `runs/` | the run table and records |
| `tools/` | everything that names one of the team's tools |
