# Ivrea-SRL

Ivrea-SRL is the shared-register loader of one GPU core. It takes tasks from
the tile scheduler, looks up the register state that each task needs in a
4-way table of 128 entries with reference counts, allocates and loads missing
state over an AXI4 read master into a 16-bank register store of 8,192 32-bit
registers, and issues each task once its state is resident. Four
execution-cluster read ports read the store through a two-level crossbar, and
the texture unit's 272-bit return bus crosses the block in exactly two
register stages. Configuration and counters sit behind an APB slave on its own
clock. The block is one flat ASAP7 level with 16 `fakeram_256x64` bank RAMs,
4 `fakeregfile_32x46` tag RAMs and about 66,000 standard cells, clocked at
800 MHz, built with OpenROAD-flow-scripts.

![Routed block](doc/layout.png)

The picture is the routed database of run `rel10` (`runs/rel10.rst`), drawn
with the power grid and wires hidden and the cells coloured by unit: bank
RAMs in two rows of eight along the north and south edges with their pin
edges facing the channels, the tag RAMs at the south edge of the central band,
and the control logic in the band and the centre column. The congestion map
`doc/congestion.png` and the clock-tree picture `doc/clock_tree.png` are of
`rel10` too. The placement picture `doc/placement.png` is of run `place9`.

**Status: signed off, release 1.4 (run `rel10`).** `make signoff` of commit
2a83c34 in a clean clone with an empty build folder laid the block out
(`runs/rel10.rst`). On its build, with the views, records and pending list
of the later commits:

    signoff run signoff/ivrea_srl.toml --record      (rec10, commit 797f8ff)
    SIGNOFF PASS ivrea_srl: 28 passed

    make signoff SIGNOFF_FLAGS=--release             (release10, commit 7214d1e)
    SIGNOFF PASS ivrea_srl: 29 passed; not applicable: lock, frozen,
      antenna, levels, faults

`release10` compared the run with the record of `rec10` (`record`, 20 of
20) and exited 0. `signoff/pending` is empty. The own checks that `make
signoff` runs after the sign-off command passed in `release10` on `rel10`'s
final database: scan shift through all 9 chains (10,620 flops), the scan
enable timed to all 12,217 test enables, the four-state reset check on the
RTL and the netlist, the SLVT share (22.24%), the abstract's pins and both
timing models against flat timing.

Since release 1.4 only the bench has changed. `+test=reset_core` now opens
by reading every counter as 0 after the first reset, and ends with a core
reset begun 0 to 16 cycles before a good and a failing load's task would
issue, after each of which all nine counters must read 0. The sweep fails on a
copy of the load engine whose completion flag keeps its value through a core
reset, and so do the opening reads when every register of that copy starts
at 1 (`tests/cases/dma_done_valid_not_reset.patch`, `make bad-inputs`,
messages in `tests/cases/bad_inputs.rst`). `make function` passes with it
(run `fn10`: bench 16 of 16 items, 99.5% of lines and 98.8% of branches
covered, mutants 30 of 30 and 18 of 20 in control logic). The release runs
above ran the earlier bench. Run `rel11` (`runs/rel11.rst`) laid out commit
5787064, whose RTL and flow are `rel10`'s, from an empty build, with the
same gate figures, swaps and final slacks; on it the sign-off command's
gatesim check passed the new bench on the synthesised and the final netlist
(`gatesim11`: 24 of 24 items, every run from three random starts and from
all ones). The whole sign-off run on `rel11` had not ended when this was
written, and its verdict is not recorded.

Against release 1.3 (commit a567199, run `rel8`, of the earlier RTL) this
release carries these repairs:

- After a core reset the core takes an APB request only once it has seen
  `req` low, so it never performs a request that the slave raised before the
  reset ended (`rtl/srl_regs.sv`). A request still held 64 cycles after a
  reset that the slave did not see is taken, so that such an access ends.
  The bench's `reset_both` run ends with the held-access cases
  (`+test=reset_held_access`: writes of ENTRY_SELECT across both resets,
  with core resets of 10, 11, 19 and 20 `clk` cycles, APB resets of 3 and 4
  `pclk` cycles and the pins falling together or up to 10 ns apart in either
  order; reads of ENTRY_SELECT across a core reset alone of the same
  lengths, falling 6 to 14 ns after the setup edge; and reads across a
  3-cycle core reset that the slave misses), which fail on copies of the
  RTL without the rule and without the 64-cycle release
  (`tests/cases/bad_inputs.rst`).
- The shift mode no longer holds `scan_en` by case analysis: its 5 ns budget
  counts against each clock, its paths are bounded by one shift period, and
  their hold is checked against each load's clock. The own check `make
  scan-enable` requires every scan flip-flop's SE pin and every clock gate's
  test enable to be timed from `scan_en`. The placement repair puts an input
  buffer on `scan_en` (`flow/scripts/place_scan_enable.tcl`), so that the
  port drives one cell.
- The minimum core reset is 20 `clk` cycles (25 ns), not 10, and the
  documents state the reset behaviour of `task_out_valid`, the ready outputs
  and `apb_pready` as the RTL has it.

Release 1.3's record (`runs/rel8.rst`) stands as it was. Its views,
pictures, tables and figures in this tree are replaced by `rel10`'s.

## Targets and results

Figures are from run `rel10`: the sign-off command's record run `rec10` on
its build, unless another run is named.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, slow corner (SS), `func` | WNS >= 0 | +5.9 ps (`u_lookup/l2_set_onehot[13]` to `u_lookup/u_alloc/stamp[12][1]`) | `rec10`, sign-off `slack` |
| setup, SS in `shift`, TT and FF in `func` | WNS >= 0 | +449.2 ps (SS `shift`), +256.8 ps (TT), +370.9 ps (FF) | `rec10`, sign-off `slack` |
| hold, fast corner (FF), `func` and `shift` | no violation | +6.1 ps (`u_lookup/l2_task[29]` to `u_lookup/load_program_ptr[5]`) | `rec10`, sign-off `slack` |
| hold, typical corner (TT) | no violation | +15.1 ps | `rec10`, sign-off `slack` |
| hold, slow corner (SS) | no violation | +24.3 ps | `rec10`, sign-off `slack` |
| scan enable in `shift`, every corner | 5 ns budget, setup and hold | timed to all 12,217 test enables; worst setup +2,581.7 ps and hold +97.8 ps at SS, +3,775.6 ps and +44.2 ps at FF (own check, without wire parasitics); the sign-off `slack` items of `shift` pass at SS, TT and FF | `rel10` and `se10`, `make scan-enable`; `rec10`, sign-off `slack` |
| slew, every corner | at most 0.32 ns | no pin over; worst 0.2781 / 0.2698 / 0.2739 ns at SS / TT / FF | `rec10`, sign-off `electrical` |
| capacitance | Liberty limits | no pin over (worst 16.3 of 23.0 fF) | `rec10`, sign-off `electrical` |
| a buffer at each switching port | every port | met: no port meets logic without a buffer | `rec10`, sign-off `electrical` |
| routing | no overflow, no violation | 0 overflow at global route, 0 violations after detailed route (the patch had no endpoint and routed nothing); sign-off `routing`, `drc` and `lvs` pass | `rel10`, `rec10` |
| skew of port registers, clock slew | within 62.5 ps of the mean, at most 60 ps | port registers of `clk` within 42.2 ps of their mean at SS (34.1 at TT, 29.4 at FF); clock slew 34.1 ps | `rec10`, sign-off `clocks` |
| hit issue rate | 1.0 | 1.0 | `rec10`, `+test=workload` |
| read latency, every port to every bank, no conflict | at most 6 cycles | 5 | `rec10`, `+test=latency` |
| pass-through latency | exactly 2 cycles | 2 | `rec10`, `+test=latency`, `+test=workload` |
| reference-count update | 1 cycle | 1 | `rec10`, `+test=workload` |
| RTL line and branch coverage | 90% | 99.5% lines, 98.8% branches | `rec10`, sign-off `coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 100%, and 90% in control logic | `rec10`, sign-off `mutants` |
| cells, `NUM_BANKS` | about 50,000 | 66,845 synthesised, 76,707 placed and routed, `NUM_BANKS` = 16 | `rec10`, sign-off `size` and `placement` |
| outline | 32,770 to 32,780 um2 | 32,774.3 um2 (221.508 x 147.96 um) | `rec10`, sign-off `goals` |
| static IR drop | 3% per rail | 2.11% (14.7 mV) on the worse rail | `rec10`, sign-off `ir` |
| power at the workload | recorded | 69.1 mW at TT (54.4 mW in the macros, 6.9 mW in the clock) | `rec10`, sign-off `power` |

The testbench figures come from the whole sign-off run on the RTL of the run.
Figures that rest on the SRAMs' typical-only timing views are estimates.

## Completion list

| item of the requirements | where |
| --- | --- |
| RTL and reference model | `rtl/` (top `ivrea_srl`), `model/srl_ref_model.sv`, `model/murphi/` |
| scripts | `flow/` (configuration, constraints, hooks), `scripts/` (own checks, clock measurement, pictures, tables), `Makefile` |
| abstract with the pin order | `views/ivrea_srl.lef` (`make views`), pin plan in `doc/interface.rst` and the floorplan note |
| timing model | `views/ivrea_srl_slow.lib`, `views/ivrea_srl_fast.lib` and their `_min` companions from run `rel10`, each corner written in a session of its own, checked by `make views-check` and by sign-off `rebuilt` |
| floorplan note with macro placement and the farthest-bank path | `doc/floorplan.rst` and its generated tables in `doc/generated/` (`make notes-tables`) |
| per-port and per-bank latency report of the testbench | `runs/bench_latency.txt` (from the bench's `+test=latency` and `+test=workload` runs in the record run `rec10` of `rel10`) |
| sustained-workload throughput | bench figure `hit_issue_rate` of `+test=workload`, 1.0 task per cycle, in the table above and in `runs/bench_latency.txt` |
| integration notes | `doc/integration.rst` |
| sign-off configuration, limits, open items | `signoff/` |

## Known gaps in the checks

- The figures before detailed routing (`reports/5_1_grt_gate.txt`: setup at
  SS against its 20 ps margin, hold, pins over the slew and load limits) are
  reported and do not stop the flow. In `rel3` setup was not met (-54.1 ps
  at `u_lookup/release_ok`; hold +5.0 ps, no slew or load pin), and
  detailed routing went on; in `rel4` slew was not met (31 pins over; setup
  +20.3 ps, hold +14.8 ps), and it went on too; in `rel5` no pin was over
  but setup read -53.9 ps and hold -4.4 ps, and it went on; in `rel6`
  and in the release run `rel8` setup read -86.2 ps, and it went on (the
  flavour swaps on the routed block closed it). In `rel9` and `rel10` they
  were met (setup +20.5 and +20.0 ps, hold +15.0 ps, no pin over).
- Trials run in a new session on a saved global route (`tail5`, `tail6`,
  `se6`) took their figures in the same session after an incremental
  route. The incremental route takes a net again only when one of its pins
  has moved to another gcell, and in such a session the timer can read a
  partial estimate after it: one trial read setup +212.0 ps in its session
  and -290.6 ps when its saved database was read in another
  (`runs/rel7.rst`). Those trials' figures are therefore weak evidence;
  trials from `reroute1` on take theirs from the saved database read again.
- The bench's check that accesses during a long core reset end without wait
  states fails on a copy of the APB slave that answers them one cycle late
  (`tests/cases/apb_wait_state_in_core_reset.patch`, run by
  `tests/cases/bad_rtl.sh`, messages in `tests/cases/bad_inputs.rst`).
  `make bad-inputs` runs it, outside CI, so a later change to the bench is
  checked against it only when that target is run.
- The directed case of two tasks of one new state, 0 to 3 cycles apart, runs
  alone with `+test=lookup_hazards +case=new_state_pairs`. On a copy of the
  lookup without the L1 forward (`tests/cases/lookup_without_l1_forward.patch`)
  it fails for the pair 0 cycles apart, and the run ends with `BENCH FAIL`
  instead of hanging. `make bad-inputs` runs this too, outside CI.
- The unit bench `tests/unit/apb_regs_tb.sv` drives APB 0.1 ns after the pclk
  edge, starts every access on a pclk edge, and checks that accesses in a long
  core reset end without wait states. `scripts/unit_tests.sh` builds and runs
  all five unit benches with Verilator (13 runs, about 90 seconds), and all
  pass. `make test`, and so CI, runs it as `make unit-tests`.
- Port-register skew and clock slew are judged by the sign-off command's
  clocks check on the routed design. Before detailed routing they are measured
  by `scripts/clock_quality.tcl` (`make clock-quality`), which reproduced that
  check's figures exactly on run `route4`'s final database and is within
  11 ps of them on its global route. It measures and does not judge.
- The threshold-voltage ECO (`flow/scripts/eco_vt.tcl`) judges its swaps on
  the timer of its own session. A swap can drop the parasitics of the swapped
  cell's nets there, so each round reads the extracted parasitics again and
  judges on that state; within a round the swaps are not checked one by one.
  Its figures are the ECO's own; the block's are those of the report stage
  and of the sign-off command, which read the written database afresh.
- The kept-wire patch (`flow/scripts/eco_patch.tcl`) places its delay cells
  on the parasitics that the swaps read; the new cells' own short nets have
  none there, so the patch's effect is judged only by the report stage and
  the sign-off command on the routed result. It mends hold only: stronger
  drivers for slew (`ECO_PATCH_DRIVERS=1`) left 65 shorts on their
  high-fan-out nets in trial `patch1` (`runs/rel4.rst`) and are off. If its
  route is not clean the patch is dropped with a message in the log and
  `eco_patch_dropped.txt`, and the flow goes on with the swapped database.
  Each route attempt of the patch visits the whole block (about 17 minutes
  at 8 threads); on `drt2` the first stopped on DRT-1231 at a scan-enable
  pin of a net that the patch had not touched, and the second finished, so
  a patch costs about 45 minutes; in run `rel6b` three attempts took 55
  minutes and the patch was dropped (`runs/rel7.rst`), which is why the
  patch now takes only endpoints below 2 ps, under the swaps' 3 ps target. The drop of a patch whose route is not
  clean ran once on a bad input (trial `drop1`, `runs/rel5.rst`: `patch2`'s
  edit routed with one router iteration, 14 violations, the patch dropped
  and the swapped database taken as it was); the drops on unrouted nets and
  on a stop in the last attempt have not run on a bad input. The comparison of kept wires did flag one
  net there (`u_lookup/_03510_`, moved by the router).
- Two mutants of the sign-off mutant check survive the bench, both in the
  allocator's stamp clamp (`rtl/srl_alloc.sv`, the clamp of an old recency
  stamp: the entry compare stuck at 1, and the clamp stuck at 1), in the
  record run `rec10` of `rel10`, as in `rel8` and `rel9`; the control-logic share (18 of 20, 90%) is above
  its 70% bar, so the check passes. Catching them needs a run long enough
  for recency stamps to age past the clamp's limit before a reclaim, with a
  check of the victim chosen; that test is not written.
- The shift constraints bound every path of `scan_en` by one shift period
  (`set_max_delay -ignore_clock_latency`, the 5 ns budget counted in its
  input delays), so the sign-off command's constrained check notes `scan_en`
  as timed by a maximum delay alone and does not hold its input delays to the
  `scan_*` budget. Its pclk loads lie across the asynchronous crossing, and
  its same-clock loads are held to that bound instead of a setup check
  against their clock. The shift mode's crossings from the functional inputs
  and resets, which the free scan enable shows, are listed with scheme
  `other` on the reason that the chains shift with `scan_en` at 1; the
  command takes that entry without verifying it.
- The scan enable's tree, as the repair steps build it, is a chain rather
  than a balanced tree: on `rel10`'s final database its deepest test enable
  lies behind 46 buffers and inverters (35 on `rel9`'s), counted by an
  odb walk from the port (`scripts/scan_enable_depth.tcl`). The own check, without wire parasitics, reads the
  worst setup slack from `scan_en` there as +2,581.7 ps at SS (`se10`,
  `SCAN_ENABLE_CORNER=SS`) and +3,775.6 ps at FF (`make signoff`'s own
  check), so the chain fits the bound with room.
- The bench's core resets are 10 `clk` cycles, half the specification's
  minimum of 20 and still seen by the slave; `+test=reset_held_access` also
  drives 11, 19 and 20 cycles and a 3-cycle reset that the slave misses.
- The views check compares the timing models with flat timing whose arcs they
  were written from, so it shows that the models are read back as written, not
  that the arcs are right; the clock ports and the 21 ports under exceptions or
  case analysis are listed and not compared.

## Running

The test command, which CI runs on every landing through `.ci/run`:

    make test

It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants) and, beside them (`make -j2`), the flow through global placement, the
early constraint check on the globally placed database, the floorplan and scan
rules, the project's own checks (scan shift through every chain, the scan
enable timed to every test enable in the `shift` mode, four-state reset, SLVT
share) and the unit benches. The floorplan check does not judge
cells against macro halos on a global placement, since they are not legalised
yet; it judges the rows, which keep them out afterwards.

| command | what it does |
| --- | --- |
| `make signoff` | the flow to a routed database, the timing ECO on it (`make flow-eco`) with its GDS, the hand-off views, the whole `signoff run signoff/ivrea_srl.toml` and the own checks (`SIGNOFF_FLAGS=--record` records the run's figures in `runs/signoff.csv`) |
| `make flow-route` | the flow to a routed database (`build/flow/results/asap7/ivrea_srl/base`) |
| `make flow-eco` | the timing ECO on the routed database into the `eco` variant: swaps of cells between the kit's threshold-voltage flavours of one outline, which keep every wire, so no route follows: faster cells on setup paths and on drivers over the slew limit, slower ones on hold paths, each round checked against the other check (`flow/scripts/eco_vt.tcl`, list of swaps as `eco_vt_swaps.txt` in the ECO's reports), applied to the routed database in a session of its own (`flow/scripts/eco_vt_apply.tcl`); then a kept-wire patch for the hold endpoints that the swaps leave below 2 ps: a delay cell before each, only the changed nets routed again, every other net's wire compared before and after, and the patch dropped if its route is not clean (`flow/scripts/eco_patch.tcl`, `flow/scripts/eco_patch_route.tcl`, edits as `eco_patch_changes.txt`); then finishing and GDS |
| `make flow-eco-buffers` | the earlier timing ECO, outside the chain: repair with buffers and resizes on the extracted routed block, then a new route of the whole block, into the `eco_buffers` variant (outside the chain and CI; last run in run `rel1`, at commit 7e27e5d) |
| `ECO_DB=X.odb openroad -exit flow/scripts/eco_root_name.tcl` | the rename of the clock root buffer in a database built before the tree hook named it `clk_root_buffer` (outside the chain and CI; last run on run `route1`'s final database, at commit b4ca6d7) |
| `make views` | the hand-off views of the ECO's final database into `build/views` (`views-check` compares them with flat timing and the pin plan, `views-update` copies the abstract and models into `views/`) |
| `make notes-tables NOTES_RUN=NAME` | the generated tables of the floorplan note, from the ECO's final database |
| `make clock-quality` | the clock at SS, TT and FF on the saved global route (`CLOCK_DB`, `CLOCK_SPEF` for another database): port registers against the 62.5 ps window, clock slew, insertion delay, gate groups, hold buffers |
| `make clock-picture` | the picture of the tree (`doc/clock_tree.png`) from the tree step's database |
| `make flow-reports` | the layout and congestion pictures and the worst-path excerpts in `runs/` |
| `make model` | the Murphi models (outside CI, about 4 minutes) |
| `make bad-inputs` | the bench on the patched RTL copies that must fail, and the scan enable check on `shift` constraints that hold `scan_en` at 1, which must fail too |

## Tools

The project needs `signoff` (the installed sign-off command, version 1.6d),
OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front
end), Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform of the flow.
`rumur` (Debian) is needed for `make model`. `.ci/run` installs the Debian
packages that the checks call. The block is signed off only by a `SIGNOFF
PASS` of `signoff run signoff/ivrea_srl.toml` together with the own checks.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `ivrea_srl` |
| `macros/` | simulation models of the two SRAM macros |
| `model/` | reference model for the testbench, Murphi models |
| `tb/`, `tests/` | top-level testbench, unit benches, scan and reset benches |
| `flow/` | ORFS configuration, constraints by mode, Tcl hooks |
| `scripts/` | own checks, clock measurement, pictures, floorplan tables, view checks |
| `views/` | abstract and timing models of the block, generated by `make views` |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | table of runs and records of the runs that decided something |
