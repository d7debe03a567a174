diff -ruN a/model/runs.py b/model/runs.py
--- a/model/runs.py
+++ b/model/runs.py
@@ -610,6 +610,11 @@
 BIST_HELD_END = -4  # sample cycles from bist_en rising to the held descriptor's last bit
 BIST_KEPT_LEAD = 1000  # frames from the held descriptor to its start, inside the run
 BIST_ARRIVAL_US = 50
+BIST_LOSS_US = (50, 100, 150)  # the descriptors lost at the full crossing FIFO, into the run
+BIST_LOSSES = (5, 7, 1)  # their channels
+BIST_COUNT_NS = 75  # a loss is counted in QUEUE_OVERFLOWS within 75 ns of its last bit (release 1.2)
+BIST_READ_MARGIN_NS = 25
+SPI_LAST_BIT_NS = 47.5 * 40  # from the start of a transaction to its last rising spi_sclk edge
 BIST_DRAIN_US = 20
 REGISTER_DEMOD_STATUS = 0x802
 
@@ -634,12 +639,28 @@
     held = case.new_burst(3, 2, start, 40, QPSK, 0, case.tags(3), transmitted=False, outcome=LATE)
     case.send(held, 0, at=held_end - bus.DESCRIPTOR_CYCLES + 1)
     cycle = begin + bus.cycles_of_us(BIST_ARRIVAL_US)
-    for channel, outcome in ((4, LATE), (6, LATE), (5, DROPPED)):
+    for channel in (4, 6):
         waiting = case.new_burst(channel, 2, start + 8 * channel, 40, QPSK, 0, case.tags(channel),
-                                 transmitted=False, outcome=outcome)
+                                 transmitted=False, outcome=LATE)
         case.send(waiting, cycle, at=cycle)
         cycle += bus.DESCRIPTOR_CYCLES
 
+    # Every later descriptor of the run finds the FIFO full and is lost, and from release 1.2 it
+    # is counted in QUEUE_OVERFLOWS within 75 ns of its last bit. A read is carried out after its
+    # last bit, so each read ends just after that bound and must see the count.
+    for count, (us, channel) in enumerate(zip(BIST_LOSS_US, BIST_LOSSES), 1):
+        at = max(cycle, begin + bus.cycles_of_us(us))
+        last_bit = at + bus.DESCRIPTOR_CYCLES - 1
+        lost = case.new_burst(channel, 2, case.segments[-1].timestamp(last_bit) + BIST_KEPT_LEAD,
+                              40, QPSK, 0, case.tags(channel), transmitted=False, outcome=DROPPED)
+        case.send(lost, at, at=at)
+        cycle = at + bus.DESCRIPTOR_CYCLES
+        read = last_bit + int(np.ceil((BIST_COUNT_NS + BIST_READ_MARGIN_NS - SPI_LAST_BIT_NS)
+                                      / bus.SMP_PERIOD_NS))
+        if case.script.read(REGISTER_QUEUE_OVERFLOWS, count, 0xFFFF, read) != read:
+            raise ValueError("bist: the read after a lost descriptor cannot start on its cycle")
+    losses = len(BIST_LOSS_US)
+
     done = begin + bus.cycles_of_us(BIST_ALLOWANCE_US)
     case.script.add(done, "expect_bist 1 0")
     case.script.read(REGISTER_STATUS, 0x1, 0x3, done)
@@ -649,7 +670,10 @@
     case.script.add(release, "bist_en 0")
     case.script.read(REGISTER_ID, ID_VALUE, not_before=release + 8)
     read_counters(case, [(REGISTER_CRC_ERRORS, 0), (REGISTER_MALFORMED, 0),
-                         (REGISTER_QUEUE_OVERFLOWS, 0), (REGISTER_LATE_COUNT, 3)], case.script.spi_free)
+                         (REGISTER_QUEUE_OVERFLOWS, losses), (REGISTER_LATE_COUNT, 3)],
+                  case.script.spi_free)
+    cleared = case.script.write(REGISTER_QUEUE_OVERFLOWS, 0) + bus.SPI_WRITE_DONE
+    read_counters(case, [(REGISTER_QUEUE_OVERFLOWS, 0)], cleared)
     case.finish(end=release + bus.cycles_of_us(BIST_DRAIN_US))
     return case
 
