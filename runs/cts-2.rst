cts-2: hold buffers, clock slew and the 53% outline
===================================================

RTL of commit 7cef884. Trials I to K rebuilt the tree on the placed database
of place-3 (4 threads) and were timed at SS with estimated wires before any
repair. Run place-4 (flow variant ``r2``) then placed the design on the 53%
outline of commit 6cdcb80 and built its tree with the scripts of commit
9de4224 (6 threads).

Cause
-----

Route-2 carried 8,560 hold buffers: 7,954 from the repair after the tree and
606 from the repair after global routing. Followed to their loads, 9,651 of
the 11,375 ``hold*`` cells in its final database (chains included) end on a
scan input (``SI``), 626 on a flop's ``D`` and the rest on logic and macro
inputs. The chains had been stitched by location at global placement, before
the gates were split, so 6,041 of about 8,930 scan hops joined registers on
two different clock nets. A hop between two flops on one leaf clears hold by
about 10 ps at FF: the scan flop's clock-to-QN is about 30 ps against a hold
time of at most 12 ps and 8 ps of uncertainty. Across two branches the skew
between them came on top, and the 20 ps repair margin put most hops under.

The clock slew miss at TT (130.3 ps on 30 pins in signoff-2) was one leaf
buffer of the ungated register branch driving 30 sinks spread over up to
60 um. Its output slew was 45 ps at SS; the leaf wire took it to 137 ps at
the far pins::

    30   43.9301    0.0446    0.0498    0.2701 ^ clkbuf_leaf_16_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                    0.1367    0.0439    0.3140 ^ u_rotation_array/column0_downdate$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)

Fixes
-----

- ``flow/cts_pre.tcl`` reorders each chain by clock net once the gates are
  split, keeping every chain's flops and its last flop rule: hops between
  clock nets fell from 6,041 to 745.
- Gates are also split when their sinks spread over more than 50 um, and
  the tree builder clusters leaves of at most 12 sinks within 30 um.
- Hold is repaired to a 12 ps margin (``HOLD_SLACK_MARGIN``), since
  sign-off's extraction read route-2's hold 7 ps under the flow's 20.
- Slew is repaired to 10% under the limit (``SLEW_MARGIN``). The six
  signal-slew misses of signoff-2 sat 3% over the limit once routed.

.. list-table:: Trials on place-3, SS, estimated wires, before repair
   :header-rows: 1

   * - Trial
     - Change
     - Hold endpoints under 12 ps (SI, other)
     - Register clock pins over 60 ps
     - Gate copies
   * - I
     - route-2's tree (clusters of 30 in 60 um)
     - 3,826, 1,177
     - 20
     - 176
   * - J
     - chains by clock net, clusters of 12 in 30 um
     - 325, 1,083
     - 19
     - 176
   * - K
     - J with gates split over 40 um
     - not counted
     - 4
     - 401

Trial K cut the slew misses, but the 401 gate copies loaded the enables:
195 gate enables missed setup before repair, against 18 in J. The flow takes
50 um, which gave 203 copies.

Place-4 and its tree
--------------------

The floorplan check on place-4 passed at 53.11% (12,762 um2 of cells and
taps, 5,267 um2 of macros in a 33,946 um2 core), and detailed placement
ended at -3.7 ps with an ideal clock. The tree and its repair took
13 minutes:

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - route-2 (cts-1 trial E)
     - place-4
   * - Gate copies
     - 176
     - 203
   * - Delay buffers from the tree builder
     - 26
     - 38
   * - Register clock pins over 60 ps (estimated wires)
     - 20
     - 0 (worst 56.5 ps, a macro clock pin)
   * - Mean latency, ungated / gated registers (estimated wires)
     - 307.4 / 292.6 ps
     - 307.9 / 296.8 ps
   * - Hold buffers from the repair after the tree
     - 7,954
     - 1,874
   * - Setup WNS after that repair (flow mode)
     - not recorded
     - -41.9 ps, ``fabric_rst_n`` to ``hreadyout`` only

The one setup miss after the tree is the reset pin's way to ``hreadyout``
through ``test_mode``'s reset bypass, which only the flow mode, with
``test_mode`` free, sees. Sign-off does not time it, and the flow mode now
leaves it out (commit 9de4224). Without that exception the repair spent
most of its 523 seconds on it.

A step that took delay buffers off the ungated branch while its mean
latency trailed the gated branches by more than half a buffer was tried on
place-4's tree. The gap there was 9.5 ps against a 20.8 ps buffer, so it
removed nothing, and it was left out of the flow.

Not checked here: the routed clock slew and skew, which need the routed
database (route-3), and hold at sign-off.
