--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -137,7 +137,8 @@
 
 Every handshake, latency and reset length on this page is counted in cycles
 of ``clk`` and is the same in both grades. Nothing changes at the ports,
-cycle for cycle, from one grade to the other or against release 1.3.
+cycle for cycle, from one grade to the other. Against release 1.3 only
+``STATUS`` bit 2 is new.
 
 Sample stream
 =============
@@ -317,8 +318,8 @@
      - R/W
    * - 0x1004
      - ``STATUS``
-     - [0] running, [1] report queue full
-     - 0
+     - [0] running, [1] report queue full, [2] read bank
+     - 0x4
      - R
    * - 0x1005
      - ``SWEEP``
@@ -376,6 +377,16 @@
 it. ``STATUS.running`` is 1 from the start sample to the stop sample.
 ``SWEEP`` reads 0 until the first sweep starts.
 
+``STATUS.read_bank`` is the ``SPECTRUM`` bank that the power unit is not
+writing. Once a spectrum has been handed to the peak finder since the last
+reset, it is the bank of the last spectrum handed, and a ``SPECTRUM`` read of
+that bank returns the power of that record until the writer returns to the
+bank. That happens when the next record is handed, and ``read_bank`` changes
+at the same time. The bit reads 1 from reset and has no meaning until a
+spectrum has been handed. The first status word after a start shows that one
+has. A start leaves the bit as it is, because the two records that a start
+discards are never handed.
+
 Set the tables, ``LOOP``, ``THRESHOLD``, ``PAIR_WINDOW`` and ``REF_PHASE``
 before you set ``run``. The use of ``REF_PHASE`` is given in the Vireo-RPU
 specification, section Phase detector. The datapath starts at the first sweep marker after ``run`` is set,
