place-2: prefix adders and stitched chains
==========================================

Commit 3815ce4 (RTL) with the flow of 2ee52f2, flow variant ``place2``,
6 threads. Two changes against place-1: every micro-rotation loop uses
``mmse_prefix_adder``, and the scan chains are stitched by location after
global placement (eight on ``core_clk`` with 1,102 or 1,103 flops, one on
``fabric_clk`` with 109), which removed the 8,800 tie cells that held the
scan inputs in place-1.

Result
------

Synthesis gave 100,538 cells; placement ended with 99,641 cells (without
5,204 taps and the ten macros) and 52% utilisation. The repair log::

    [INFO RSZ-0094] Found 38 endpoints with setup violations.
    tns max -1039.56
    wns max -103.48

Diagnosis
---------

Every failing path went through a scan port (make report-paths)::

    scan_out[0] (output)                       16.00  119.48 -103.48 (VIOLATED)
    u_forward_subst/factor_lower[160]/SI     1103.60 1188.01  -84.41 (VIOLATED)

A scan input reaches its first flop's SI pin after the 1,125 ps that the
port budget gives the outside, and the last flop of a chain drives
``scan_out`` with the same budget, so neither fits in 1,176 ps. The case
analysis of the functional mode (``scan_en`` = 0) does not remove the SI
setup check of the ASAP7 scan flop. The fix, in place-3: every scan input
and output passes an AND gate with ``test_mode``, which the functional mode
holds at 0.

Without the scan port paths, the worst endpoint is
``column[1].row[2].below.u_offdiagonal/overflow_seen`` at -2.05 ps. The
diagonal loop closes with 16.9 ps to spare and the off-diagonal loop with
27.8 ps. The direction-bit copies take the diagonal's sign with 918 ps to
spare, and the paths from the copies into the off-diagonal adders have
110.6 ps.

The loop adder still shows a run of MAJ cells after synthesis: ABC remaps
the prefix tree's first levels as majority gates and restructures part of
it, so the adder is shorter than place-1's ripple chain but not a clean
Kogge-Stone tree. The loop closes, so the structure was left as it is.

Checks
------

The scan flush (``scripts/scan_flush.sh``) passed on the stitched database
``3_2_place_iop.odb`` of this run, 6.5 minutes in Icarus. On a copy whose
flop ``u_stream_in/holding_update[0]`` had its SE pin disconnected it failed
as it should::

    FLUSH FAIL: chain 2 cycle 1102: saw x, sent 1
    FLUSH FAIL: 133 bits wrong

The four-state reset check (``scripts/reset_xcheck.sh``) failed on this
run's netlist::

    XCHECK FAIL: cycle 5 after reset: tready 0 tvalid 0 tlast x hreadyout 1 hresp 0
    XCHECK FAIL: 400 cycles with an unknown control output

``m_axis_tlast`` had no reset. It now resets with ``m_axis_tvalid``'s
register (commit after 3815ce4), and place-3 carries the fix.
