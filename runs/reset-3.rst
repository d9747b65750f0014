reset-3: pending events at a core reset
=======================================

The reset runs of ``doc/test_plan.rst`` on the RTL of commit 3f9ac10, with
the bench and cases of the commit that adds this record: ``make
bench-reset``, ``make bench-reset-bad`` and ``make bench-reset
RESET_LANES=3``, and each of the four pending-event faults below applied to a
scratch clone of the repository. The layout was not rebuilt, since the
commit changes the bench, its cases and documents only.

The rule
--------

The interface (Core reset during a status transfer): events that were not
yet in a status word when the internal core reset acts are not reported,
because the lanes' event registers and the core's pending bits are reset.
After a reset of both domains STATUS reads CORE_READY and CONFIG_APPLIED
alone (0x500).

The fault that passed
---------------------

With ``framing_pending <= 1'b0;`` left out of the core reset in
``rtl/mmse_core_link.sv`` (line 130), every run of ``make bench`` and
``make bench-reset`` passed on the bench of commit c8d20d0, and every bad run
of ``make bench-reset-bad`` failed as it must. Two gaps let it through:

- The status sweep of ``reset_transfer`` reported a group that fails the
  definiteness rule (KEPT) and a group kept for overflow alone (KEPT and
  OVERFLOW). No FRAMING event was pending at any of its resets.
- The cold runs let the clocks run for six core cycles before both pins
  fall. A pending bit that starts set is then usually sent in a status word
  before the reset, and the fabric reset clears it in STATUS.

What the commit adds
--------------------

- A framing sweep in ``reset_transfer``: the 24 core resets of the status
  sweep (184 to 207 core cycles after the last beat), each on a group that
  fails the definiteness rule and is followed 188 core cycles after its last
  beat by one beat outside any group. That beat's framing event reaches the
  core's pending bits at the same edge as the group's kept event, so one
  status word carries KEPT and FRAMING. A stray beat still waiting when the
  pin falls is dropped with the reset. A gap one cycle off puts the two
  events in two words, and the sweep then fails on the delivered RTL: at
  187 on "expected FRAMING 0" (STATUS 00000502), at 189 on "expected
  FRAMING 1" (STATUS 00000501).
- The bench step ``KEPT_WHOLE`` takes, as its third operand, the STATUS bits
  that share the group's word: FRAMING must then read as KEPT, and read 0
  elsewhere, as OVERFLOW already did.
- Three power-up runs, ``reset_power_together``, ``reset_power_core`` and
  ``reset_power_fabric``: the cold runs with both pins pulled 50 ps after
  time zero, before the first core edge (588 ps) and the first fabric edge
  (1620 ps), at seeds 1 to 8 each.
- The bad case ``reset_bad_framing``: the framing sweep's ``KEPT_WHOLE``
  expects no framing error in the group's word.

Results on the delivered RTL
----------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make bench-reset`` (LANES 2), clean build directory, 3 threads
     - every run passed, 64 s
   * - ``make bench-reset-bad``
     - every bad run failed on its message, 15 s; ``reset_bad_framing`` on
       "STATUS reads 00000503 after a reset that met the report of a group
       kept by the definiteness rule, expected FRAMING 0"
   * - ``make bench-reset RESET_LANES=3``
     - every run passed
   * - ``make bench``
     - all twelve runs passed

In ``reset_transfer`` at LANES 2 and at LANES 3 the kept group's word
arrived whole in 19 of the 24 core resets of each core sweep (KEPT alone,
with FRAMING, with OVERFLOW), and not at all in the other 5. The monitor
counted 150 ``core_rst_n`` falls (114 alone, 36 with ``fabric_rst_n``), 149 of
them at exactly two core edges.

The four faults
---------------

Each line below was replaced by an empty statement in a scratch clone, and
every good reset run was then run on its own, so that a fault's later
failures show too. The runs named are all that failed; every other run
passed. ``make bench`` was run on each clone as well.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Line left out
     - Reset runs that fail
     - First failure of the deterministic run
   * - ``kept_pending <= 1'b0;``
     - ``reset_transfer`` (framing sweep); ``reset_cold_*`` at seed 3 (all
       three orders); ``reset_power_*`` at seeds 3, 5, 7 and 8 (all three).
       ``make bench`` passes.
     - STATUS reads 00000501 after a reset that met the report of a group
       kept by the definiteness rule with a framing error in its word,
       expected FRAMING 1
   * - ``framing_pending <= 1'b0;``
     - ``reset_transfer`` (framing sweep); ``reset_power_*`` at seeds 4, 5
       and 7 (all three). No cold run. ``make bench`` passes.
     - STATUS reads 00000502 after a reset that met the report of a group
       kept by the definiteness rule with a framing error in its word,
       expected FRAMING 0
   * - ``overflow_pending <= 1'b0;``
     - ``reset_transfer`` (overflow sweep); ``reset_power_*`` at seeds 2, 5
       and 8 (all three). No cold run. ``make bench`` passes.
     - STATUS reads 00000504 after a reset that met the report of a group
       kept for overflow alone, expected OVERFLOW 0
   * - ``saturated_pending <= 1'b0;``
     - ``reset_cold_*`` at seed 3 (all three); ``reset_power_*`` at seeds
       3, 4, 5 and 8 (all three). ``reset_transfer`` passes.
     - ``saturate`` in ``make bench``: register 014 reads 00000508,
       expected 00000100 under mask 00000108

A power-up run shows a fault only where the random start state sets the
pending bit, so which seeds catch it depends on the start state that the
seed gives. Each fault is also caught by a run that does not rest on the
start state: the framing sweep for KEPT and FRAMING, the overflow sweep for
OVERFLOW, and ``saturate`` for SATURATED.

The KEPT fault passes the sweep of groups that set KEPT alone: the surviving
pending bit is sent after the reset with LAST_KEPT already naming the group,
so the word reads as if it had arrived whole. It fails the framing sweep,
where FRAMING is cleared and KEPT is not.
