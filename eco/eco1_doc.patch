--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -61,7 +61,7 @@
 
 Clusters arrive in frames of three cycles, two lanes a cycle, so a frame holds up to six clusters of one crossing. ``clu_first`` marks cycle 0 of a frame, and ``clu_bx`` is sampled in that cycle only. ``clu_valid[l]`` marks a cluster in lane l in any of the three cycles. Frames may start in any cycle, independent of the strip phase, and may follow each other back to back.
 
-* A ``clu_first`` in cycle 1 or 2 of a frame aborts that frame and starts a new one. No cluster of the aborted frame produces a result, and each of its valid clusters received so far is counted in ``FRAME_ABORT``.
+* A ``clu_first`` in cycle 1 or 2 of a frame aborts that frame and starts a new one. No cluster of the aborted frame produces a result, and each of its valid clusters received so far is counted in ``FRAME_ABORT`` under the rule in Status counts.
 * ``clu_valid`` outside a frame (before the first ``clu_first``, or after cycle 2 of a frame with no new ``clu_first``) is ignored.
 
 Crossing counter and ``clu_bcr``
@@ -79,7 +79,7 @@
 Lateness and range
 ------------------
 
-For a frame whose cycle 0 is at the pins in a cycle of crossing number C, the lateness is L = (C - ``clu_bx``) mod 256. The frame is in range when the counter runs, 2 <= L <= 160, and L is less than the written count. Its clusters then read crossing ``clu_bx`` from the ring buffer. Out of range, no SRAM read is issued, every window of the frame is zero, each valid cluster still gives a result (with a zero window), and each valid cluster is counted in ``RANGE_MISS``.
+For a frame whose cycle 0 is at the pins in a cycle of crossing number C, the lateness is L = (C - ``clu_bx``) mod 256. The frame is in range when the counter runs, 2 <= L <= 160, and L is less than the written count. Its clusters then read crossing ``clu_bx`` from the ring buffer. Out of range, no SRAM read is issued, every window of the frame is zero, each valid cluster still gives a result (with a zero window), and each valid cluster is counted in ``RANGE_MISS`` under the rule in Status counts.
 
 Because L >= 2 and L <= 160 < 170, a read never meets the write of the same address.
 
@@ -115,6 +115,15 @@
 
 The result of the cluster in lane l at the pins in cycle t is at ``res_data[16l+15:16l]`` in cycle t + 14, with ``res_valid[l]`` = 1. ``res_valid[l]`` is 1 exactly when ``clu_valid[l]`` was 1 in cycle t within a frame that is not aborted, and ``CTRL.run`` was 1. When ``res_valid[l]`` is 0, ``res_data[16l+15:16l]`` is 0. The latency is 14 cycles for every cluster of a frame. With ``CTRL.run`` = 0 no result is given and the tables belong to the ring.
 
+Status counts
+-------------
+
+A valid cluster is counted in ``RANGE_MISS`` or ``FRAME_ABORT`` only if ``CTRL.run`` was 1 in the cycle in which it was at the pins. This is the same condition under which it gives a result. Frames are tracked with ``run`` = 0 as well, so a frame started with ``run`` = 0 can still be aborted, and it can still abort the frame before it.
+
+* ``RANGE_MISS`` counts a cluster of an out-of-range frame in its own cycle, and keeps it if the frame is aborted later.
+* ``FRAME_ABORT`` counts each cluster of an aborted frame with the ``run`` value of that cluster's own cycle, not that of the ``clu_first`` that aborts it. When ``run`` changes between cycle 0 and cycle 1 of a frame that is aborted in its cycle 2, only the clusters of one of the two cycles are counted.
+* A cluster of an out-of-range frame that is aborted is counted in both, or in neither.
+
 Register ring
 -------------
 
@@ -246,4 +255,5 @@
 Revisions
 ---------
 
+* A valid cluster is counted in ``RANGE_MISS`` or ``FRAME_ABORT`` only if ``CTRL.run`` was 1 in its cycle at the pins (Status counts). Before this change every valid cluster in a frame was counted, with ``run`` = 0 too, so with ``run`` = 0 every cluster sent while the crossing counter was idle added to ``RANGE_MISS``. Results, ranges and the rest of the interface are unchanged. The change is a metal-only ECO of the frozen release.
 * The result latency is 14 cycles, one more than before, because ``clu_bx`` is now registered at the pins and the read address is formed in the next cycle. The read and cut broadcasts to the sectors and the windows come one cycle later against the top's pins. The write side, the lateness and range rules, the status counts, the register ring, BIST and the resets are unchanged at the ports.
