diff --git a/doc/interface.rst b/doc/interface.rst
index e907baa..c8ab94a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -117,6 +117,13 @@ A sample is transferred at each ``clk_core`` edge with ``tx_in_valid`` high. The
 later with ``tx_out_valid`` high, whatever the gaps in the input. Input data is taken as zero in a cycle with
 ``tx_in_valid`` low, and such a cycle produces an output cycle with ``tx_out_valid`` low and data that must not be used.
 
+Each output part is the actuator's sum rounded to Q1.15 and clipped to 0x7FFF or 0x8000 when the rounded value lies
+above 32767 or below -32768. Every sample with ``tx_out_valid`` high that has its I or Q part clipped sets the sticky
+STATUS bit SATURATED, which can raise ``irq``. A rounded value of exactly 32767 or -32768 is at full scale and is not a
+clip. In bypass the gain is unity and no sample is clipped. A STATUS read that the core performs at the ``clk_core``
+edge that loads the clipped sample into ``tx_out_i`` and ``tx_out_q`` is the first to show SATURATED, and a read
+performed one edge earlier does not show it.
+
 A sample is dropped, and never appears at the output, if it is presented at an edge where ``tx_uplink`` is high or was
 high at any of the four edges before. Each dropped sample with ``tx_in_valid`` high increments DROP_COUNT and sets
 the sticky STATUS bit DROPPED, which can raise ``irq``. The transmit source must therefore keep ``tx_in_valid`` low for
@@ -183,12 +190,12 @@ Registers
      - RO, W1C
      - 0x00000000
      - [0] BUSY, [1] ACTIVE_PAGE, [4:2] PHASE, [5] OBS_RUNNING; sticky, write 1 to clear: [8] DONE,
-       [9] CAPTURE_ABORT, [10] SOLVE_FAIL, [11] DROPPED, [12] OBS_LOST, [13] SWAPPED
+       [9] CAPTURE_ABORT, [10] SOLVE_FAIL, [11] DROPPED, [12] OBS_LOST, [13] SWAPPED, [14] SATURATED
    * - 0x014
      - IRQ_ENABLE
      - RW
      - 0x00000000
-     - [13:8] enables of the sticky STATUS bits
+     - [14:8] enables of the sticky STATUS bits
    * - 0x018
      - OBS_DELAY
      - RW
@@ -270,6 +277,8 @@ Requests that meet
      - the bit stays set
    * - a drop in the same cycle as the write-1-to-clear of DROPPED
      - DROPPED stays set
+   * - a clip in the same cycle as the write-1-to-clear of SATURATED
+     - SATURATED stays set
    * - a drop in the same cycle as the DROP_COUNT clear
      - the count is 1 and DROPPED is set
    * - SWAP outside a fill
