--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -118,8 +118,9 @@
 ``tx_in_valid`` low, and such a cycle produces an output cycle with ``tx_out_valid`` low and data that must not be used.
 
 A sample is dropped, and never appears at the output, if it is presented at an edge where ``tx_uplink`` is high or was
-high at any of the four edges before. Each dropped sample with ``tx_in_valid`` high increments DROP_COUNT. The transmit
-source must therefore keep ``tx_in_valid`` low for four cycles after ``tx_uplink`` falls. After 16 edges of uplink the
+high at any of the four edges before. Each dropped sample with ``tx_in_valid`` high increments DROP_COUNT and sets
+the sticky STATUS bit DROPPED, which can raise ``irq``. The transmit source must therefore keep ``tx_in_valid`` low for
+four cycles after ``tx_uplink`` falls. After 16 edges of uplink the
 actuator's clock stops, and ``tx_out_valid`` stays low until samples are accepted again.
 
 During a core reset no sample is accepted, and ``tx_out_valid`` is low from the reset until the first accepted sample
@@ -182,12 +183,12 @@
      - RO, W1C
      - 0x00000000
      - [0] BUSY, [1] ACTIVE_PAGE, [4:2] PHASE, [5] OBS_RUNNING; sticky, write 1 to clear: [8] DONE,
-       [9] CAPTURE_ABORT, [10] SOLVE_FAIL, [12] OBS_LOST, [13] SWAPPED; [11] is reserved and reads 0
+       [9] CAPTURE_ABORT, [10] SOLVE_FAIL, [11] DROPPED, [12] OBS_LOST, [13] SWAPPED
    * - 0x014
      - IRQ_ENABLE
      - RW
      - 0x00000000
-     - [13:8] enables of the sticky STATUS bits; bit 11 is stored and reads back, and has no effect
+     - [13:8] enables of the sticky STATUS bits
    * - 0x018
      - OBS_DELAY
      - RW
@@ -239,7 +240,8 @@
 
 COMMAND.START begins an adaptation (or, with CAPTURE_ONLY, one capture) and sets DONE at its end. ACCUM_COUNT and
 CAPTURE_ONLY are taken at START, OBS_DELAY at each capture's start. A sequence that ends in CAPTURE_ABORT or SOLVE_FAIL
-does not set DONE. OBS_LOST is set by every FIFO slip or restart, also while idle. COMMAND.SWAP makes the
+does not set DONE. OBS_LOST is set by every FIFO slip or restart, also while idle. DROPPED is set by every dropped
+valid sample, also while DROP_COUNT stays at 0xFFFF, and clearing DROP_COUNT leaves it as it is. COMMAND.SWAP makes the
 shadow page active. A write with both bits set is answered SLVERR and does nothing.
 
 A write to TABLE_DATA writes that gain into the shadow page of the table and entry in TABLE_ADDR, and then increments
@@ -266,8 +268,10 @@
        first cycle of its window: CAPTURE_ABORT and idle, nothing accumulated
    * - a sticky STATUS event in the same cycle as its write-1-to-clear
      - the bit stays set
+   * - a drop in the same cycle as the write-1-to-clear of DROPPED
+     - DROPPED stays set
    * - a drop in the same cycle as the DROP_COUNT clear
-     - the count is 1
+     - the count is 1 and DROPPED is set
    * - SWAP outside a fill
      - the page changes at the next cycle, SWAPPED is set, then OKAY
    * - SWAP during a fill
