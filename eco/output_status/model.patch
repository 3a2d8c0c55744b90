--- a/model/mltc_model.py
+++ b/model/mltc_model.py
@@ -20,6 +20,10 @@
 COUNT_LIMIT = 0xFFFF
 STICKY = 0x80000000
 
+STALL_LIMIT = 0xFFFF
+WAIT_LIMIT = 0x7FFF
+WAIT_SHIFT = 16
+
 
 # Number formats
 
@@ -492,6 +496,49 @@
         return self.count
 
 
+class OutputStatus:
+    def __init__(self):
+        self.reset()
+
+    def reset(self, clock='clk'):
+        # The register sits in the clk domain, so presetn alone keeps it
+        if clock == 'clk':
+            self.stall_count = 0
+            self.wait_count = 0
+            self.sticky = False
+
+    def update(self, stall=False, wait=False, write=None):
+        if write is not None and write & STICKY:
+            self.stall_count = 0
+            self.wait_count = 0
+            self.sticky = False
+        if stall:
+            self.stall_count = min(self.stall_count + 1, STALL_LIMIT)
+            self.sticky = True
+        if wait:
+            self.wait_count = min(self.wait_count + 1, WAIT_LIMIT)
+
+    def write(self, data):
+        self.update(write=data)
+
+    @property
+    def value(self):
+        return (STICKY if self.sticky else 0) | (self.wait_count << WAIT_SHIFT) | self.stall_count
+
+
+def count_output_status(cycles, status=None):
+    status = status or OutputStatus()
+    for cycle in cycles:
+        status.update(*cycle)
+    return status.value
+
+
+def isolated_stall_wait(stall_cycles, latency):
+    # A stall shorter than latency + 7 cycles still buffers every beat in flight, so it costs as much as
+    # a stall of that length
+    return max(stall_cycles, latency + 7) + latency + 2
+
+
 # Top
 
 @dataclass
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -458,6 +458,75 @@
     assert counter.value == 1
 
 
+def test_output_status_counts_stalls_and_waits():
+    status = model.OutputStatus()
+    assert status.value == 0
+    for _ in range(3):
+        status.update(stall=True)
+    for _ in range(5):
+        status.update(wait=True)
+    status.update(stall=True, wait=True)
+    assert status.value == 0x80000000 | (6 << 16) | 4
+
+
+def test_output_status_saturates():
+    status = model.OutputStatus()
+    status.stall_count = 0xFFFE
+    status.wait_count = 0x7FFE
+    for _ in range(3):
+        status.update(stall=True, wait=True)
+    assert status.value == 0xFFFFFFFF
+
+
+def test_output_status_clear_needs_bit_31():
+    status = model.OutputStatus()
+    status.update(stall=True, wait=True)
+    status.write(0x7FFFFFFF)
+    assert status.value == 0x80010001
+    status.write(0x80000000)
+    assert status.value == 0
+
+
+def test_output_status_clear_then_count():
+    status = model.OutputStatus()
+    for _ in range(9):
+        status.update(stall=True, wait=True)
+    status.update(stall=True, wait=True, write=0x80000000)
+    assert status.value == 0x80010001
+    status.update(wait=True, write=0x80000000)
+    assert status.value == 0x00010000
+
+
+def test_output_status_sticky_outlasts_saturation():
+    status = model.OutputStatus()
+    status.stall_count = 0xFFFF
+    status.update(stall=True)
+    assert status.value == 0x8000FFFF
+    status.update(stall=True, write=0x80000000)
+    assert status.value == 0x80000001
+
+
+def test_output_status_resets():
+    status = model.OutputStatus()
+    status.update(stall=True, wait=True)
+    status.reset('pclk')
+    assert status.value == 0x80010001
+    status.reset('clk')
+    assert status.value == 0
+
+
+def test_output_status_trace():
+    cycles = [(True, False, None)] * 4 + [(False, True, None)] * 2 + [(False, False, 0x80000000)]
+    cycles += [(True, True, None)]
+    assert model.count_output_status(cycles) == 0x80010001
+
+
+@pytest.mark.parametrize('stall, latency, expected', [(1, 40, 89), (47, 40, 89), (48, 40, 90), (300, 40, 342),
+                                                      (1, 42, 93), (50, 42, 94)])
+def test_isolated_stall_wait(stall, latency, expected):
+    assert model.isolated_stall_wait(stall, latency) == expected
+
+
 # Weight broadcast
 
 def test_broadcast_reads_tag_and_zone():
