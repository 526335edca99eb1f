Mutants against the testbench
=============================

We ran sign-off's mutant check (`signoff run signoff/LEVEL.toml --only mutants`) at each level once the bench
passed its twelve runs. The bars are 26 of 30 mutants over all modules and 14 of 20 in control logic.

The first runs missed at two levels. The slice's were drawn at `LOAD_TAGS` 64, and the top could not be scored at
first because the bench still expected the old `PARAMS` value, so its first figures come from a run with only that
corrected::

    FAIL  mutants      1 of 2 items passed, 300 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
            note: survivor 5 (all): rtl/seq/cce_seq_issue.v:58: u_issue.slice[2].outbound[6] stuck at 1 ...
            note: survivor 8 (all): rtl/common/cce_icg.v:9: u_write.order_entry[18].u_gate.en inverted ...

Each survivor was read and answered with a test of specified behaviour: credits held at zero after a full reset,
returns during a core reset counted exactly as stale, oldest-first picks over a ring wrap with 239 chunks ready
behind stopped load credits, a full outbound staging on each port in turn, a full 32-write window, returns that lag
on one port, errors on every port and every inbound slot, and the partition clocks in `STATUS[29:25]`.

============== ============ ============== =========== =============
level          all, before  control, before all, after  control, after
============== ============ ============== =========== =============
``volery_cce`` 21 of 30     15 of 20       30 of 30    18 of 20
``cce_slice``  25 of 30     18 of 20       29 of 30    20 of 20
``cce_seq``    22 of 30     15 of 20       29 of 30    17 of 20
============== ============ ============== =========== =============

The after figures are from commit 84ebacd. After one redundant register stage on the sequencer's error bits was
removed at 3ae3264, the sequencer scored 28 of 30 and 17 of 20 and the top 30 of 30 and 18 of 20 again. The new
survivor changes only which ready beat the write pick takes first. The survivors left cannot be seen at the block's ports:

- The sequencer's reset value of `lc_slot`, a boundary register read only while its valid is high.
- Two mutants of the write pick's turn-taking, which only change which ready beat is written first. The
  specification leaves that order free.
- A term of the sequencer's idle detection that never decides the clock enable, because a descriptor is always
  held while it is set.
- The slice's entry gate enable stuck high, and two terms of the sequencer's busy signal that the top's 8-cycle
  hold already covers. Each costs only power.
