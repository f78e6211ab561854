diff --git a/doc/interface.rst b/doc/interface.rst
index c5016f3..76ac817 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -107,7 +107,9 @@ address        name      side  access       contents
                                             read: bits 1:0 armed banks, bit 8 the bank
                                             that the next burst takes
 0x204          STATUS    core  read         bit 0 burst being received, bit 1 prefilter
-                                            busy, bit 2 an engine busy, bit 3 LLRs pending
+                                            busy, bit 2 an engine busy, bit 3 LLRs pending,
+                                            bit 4 a malformed burst dropped since the core
+                                            reset (sticky)
 0x208          BURSTS    core  read         bursts accepted, 16 bits, wraps
 0x20C          DONE      core  read         bursts whose last LLR beat has left, 16 bits
 0x210          BADBURST  core  read         malformed bursts dropped, 16 bits
@@ -118,6 +120,10 @@ address        name      side  access       contents
 Unlisted bits read as 0 and writes to read-only registers are ignored with
 OKAY. Core counters are cleared by the core reset only.
 
+STATUS bit 4 is set one ``clk_core`` cycle after the event at which BADBURST
+counts a malformed burst. It holds through later traffic until the core reset
+clears it, and writes to STATUS leave it unchanged.
+
 Coefficient word ``i`` of bank ``k`` (``i`` = 0 to 31) is at
 ``0x100 + 4 (32 k + i)``, in bits 27:0 of the data. Writing a word of an armed
 bank gets ERROR and changes nothing. A bank's words should be written while it
diff --git a/doc/specification.rst b/doc/specification.rst
index 748fe16..c20182a 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -248,9 +248,10 @@ Bursts and parameters
 
 A burst is exactly 156 beats, the last of which carries ``tlast``. A beat
 with ``tlast`` before the 156th, or a 156th beat without ``tlast``, makes the
-burst malformed. A malformed burst is dropped and counted. After a missing
-``tlast`` every beat up to and including the next ``tlast`` is dropped too.
-A dropped burst takes no bank and produces no output.
+burst malformed. A malformed burst is dropped and counted, and it sets the
+malformed flag (STATUS bit 4), which stays set until the next core reset.
+After a missing ``tlast`` every beat up to and including the next ``tlast``
+is dropped too. A dropped burst takes no bank and produces no output.
 
 The coefficient SRAM holds two banks of 32 words. Bursts take the banks in
 turn, bank 0 first after a core reset. A burst's first beat is accepted only
@@ -322,10 +323,10 @@ Resets
 their domains through two-flop synchronizers, as synchronous resets. A domain
 is in reset from the second rising edge of its clock after its pin falls to
 the second rising edge after its pin rises. A core reset drops every burst in
-flight, clears every counter and releases both banks. A fabric reset clears
-the fabric registers, ERRADDR among them, and leaves the core running. The
-behaviour of the ports during and after each reset is given in
-:doc:`interface`.
+flight, clears every counter and the malformed flag, and releases both banks.
+A fabric reset clears the fabric registers, ERRADDR among them, and leaves the
+core running. The behaviour of the ports during and after each reset is given
+in :doc:`interface`.
 
 Size
 ----
