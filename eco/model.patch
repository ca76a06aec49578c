Release 1.1 reference model: CONTROL and the forced miss, with their tests.

diff --git a/model/dsplane_ref.py b/model/dsplane_ref.py
index d72ac3b..d235d61 100644
--- a/model/dsplane_ref.py
+++ b/model/dsplane_ref.py
@@ -244,6 +244,7 @@ REG_STENCIL_BASE = 2
 REG_META_BASE = 3
 REG_FLUSH = 4
 REG_STATUS = 5
+REG_CONTROL = 6
 
 ALL_ENABLES = (1 << LINE_BYTES) - 1
 
@@ -283,23 +284,28 @@ class CacheEntry:
 
 
 class Block:
-    """Splits, merges and register writes one at a time, in pk_cmd order."""
+    """Splits, merges and register writes one at a time, in pk_cmd order. meta_reads and
+    meta_writes count the META_READ and META_WRITE commands issued."""
 
     def __init__(self, memory=None):
         self.memory = memory if memory is not None else Memory()
+        self.meta_reads = 0
+        self.meta_writes = 0
         self.core_reset()
 
     def core_reset(self):
         """Registers return to 0 and every cache entry is dropped, dirty ones included.
-        The L2 slice keeps its planes and the records last written back."""
+        The L2 slice keeps its planes and the records last written back. The register
+        domain reset changes none of this, so it has no method here."""
         self.format = D24S8
         self.depth_base = 0
         self.stencil_base = 0
         self.meta_base = 0
+        self.cache_off = False
         self.cache = {}
 
     def write_register(self, address, value):
-        if address <= REG_FLUSH:
+        if address <= REG_FLUSH or address == REG_CONTROL:
             self.flush()
         if address == REG_FORMAT:
             self.format = value & 1
@@ -309,11 +315,28 @@ class Block:
             self.stencil_base = value & ADDR_MASK_32
         elif address == REG_META_BASE:
             self.meta_base = value & ADDR_MASK_32
+        elif address == REG_CONTROL:
+            self.cache_off = bool(value & 1)
+
+    def read_register(self, address):
+        values = {
+            REG_FORMAT: self.format,
+            REG_DEPTH_BASE: self.depth_base,
+            REG_STENCIL_BASE: self.stencil_base,
+            REG_META_BASE: self.meta_base,
+            REG_STATUS: self.status(),
+            REG_CONTROL: int(self.cache_off),
+        }
+        return values.get(address, 0)
+
+    def write_back(self, line, entry):
+        self.memory.write_record(self.meta_base, tile_on_line(entry.tag, line), entry.record)
+        self.meta_writes += 1
 
     def flush(self):
         for line, entry in sorted(self.cache.items()):
             if entry.dirty:
-                self.memory.write_record(self.meta_base, tile_on_line(entry.tag, line), entry.record)
+                self.write_back(line, entry)
         self.cache = {}
 
     def status(self):
@@ -321,14 +344,17 @@ class Block:
         return dirty << 16 | len(self.cache)
 
     def lookup(self, tile):
+        """With cache_off every lookup misses, and a dirty entry of the tile's own record is
+        the victim: it is written back, then read again."""
         line = line_index(tile)
         tag = tile >> 8
         entry = self.cache.get(line)
-        if entry is not None and entry.tag == tag:
+        if entry is not None and entry.tag == tag and not self.cache_off:
             return entry
         if entry is not None and entry.dirty:
-            self.memory.write_record(self.meta_base, tile_on_line(entry.tag, line), entry.record)
+            self.write_back(line, entry)
         entry = CacheEntry(tag, self.memory.read_record(self.meta_base, tile))
+        self.meta_reads += 1
         self.cache[line] = entry
         return entry
 
diff --git a/tests/test_ref.py b/tests/test_ref.py
index a1209a3..f2f3666 100644
--- a/tests/test_ref.py
+++ b/tests/test_ref.py
@@ -290,6 +290,137 @@ def test_format_write_flushes():
     assert block.merge(0x10) == ref.pack_tile(depth, stencil, ref.S8D24)
 
 
+class TracedMemory(ref.Memory):
+    """Keeps the record reads and writes in order, as ("R", tile) and ("W", tile, record)."""
+
+    def __init__(self):
+        super().__init__()
+        self.trace = []
+
+    def read_record(self, meta_base, tile):
+        self.trace.append(("R", tile))
+        return super().read_record(meta_base, tile)
+
+    def write_record(self, meta_base, tile, record):
+        self.trace.append(("W", tile, record))
+        super().write_record(meta_base, tile, record)
+
+
+def traced_block():
+    block = ref.Block(TracedMemory())
+    block.write_register(ref.REG_DEPTH_BASE, 0x0100_0000)
+    block.write_register(ref.REG_STENCIL_BASE, 0x0200_0000)
+    block.write_register(ref.REG_META_BASE, 0x0300_0000)
+    return block
+
+
+def test_control_register():
+    block = surface_block()
+    assert block.read_register(ref.REG_CONTROL) == 0
+    block.write_register(ref.REG_CONTROL, 0xFFFFFFFF)
+    assert block.read_register(ref.REG_CONTROL) == 1
+    block.write_register(ref.REG_CONTROL, 0xFFFFFFFE)
+    assert block.read_register(ref.REG_CONTROL) == 0
+
+    # addresses 7 to 15 read 0 and leave CONTROL alone
+    for address in range(7, 16):
+        block.write_register(address, 0xFFFFFFFF)
+        assert block.read_register(address) == 0
+    assert block.read_register(ref.REG_CONTROL) == 0
+    block.write_register(ref.REG_CONTROL, 1)
+    for address in range(7, 16):
+        block.write_register(address, 0)
+    assert block.read_register(ref.REG_CONTROL) == 1
+    assert block.read_register(ref.REG_META_BASE) == 0x0300_0000
+
+    block.core_reset()
+    assert block.read_register(ref.REG_CONTROL) == 0
+
+
+def test_control_write_flushes():
+    rng = random.Random(12)
+    block = surface_block()
+    for tile in range(0x20, 0x28):
+        block.split(tile, exception_tile(rng, 0, 5, ref.D24S8)[2])
+    assert block.status() == 8 << 16 | 8
+
+    # a write to an unused address flushes nothing
+    block.write_register(9, 1)
+    assert block.read_register(ref.REG_STATUS) == 8 << 16 | 8
+    assert block.memory.read_record(block.meta_base, 0x20) == ref.Record()
+
+    writes = block.meta_writes
+    block.write_register(ref.REG_CONTROL, 1)
+    assert block.status() == 0
+    assert block.meta_writes == writes + 8
+    assert block.memory.read_record(block.meta_base, 0x20).state == ref.COMPRESSED
+
+    # and so does a write that clears it
+    block.split(0x20, exception_tile(rng, 0, 6, ref.D24S8)[2])
+    block.write_register(ref.REG_CONTROL, 0)
+    assert block.status() == 0
+    assert block.meta_writes == writes + 9
+
+
+def test_cache_off_writes_back_own_record():
+    # With CACHE_OFF a merge after a split of the same tile writes the split's record
+    # back and reads it again, and gets the tile that the split wrote.
+    rng = random.Random(13)
+    block = traced_block()
+    a = ref.tile_on_line(0x00A0, 0x21)
+    b = ref.tile_on_line(0x00A1, 0x21)
+    block.write_register(ref.REG_CONTROL, 1)
+
+    block.memory.trace = []
+    _, _, packed = exception_tile(rng, 0, 17, ref.D24S8)
+    result = block.split(a, packed)
+    assert block.merge(a) == packed
+    assert block.memory.trace == [("R", a), ("W", a, result.record), ("R", a)]
+
+    # two merges on a clean line read twice and write nothing
+    block.memory.trace = []
+    assert block.merge(a) == packed
+    assert block.merge(a) == packed
+    assert block.memory.trace == [("R", a), ("R", a)]
+
+    # split A, then merge B on the same line: A's record goes out before B's fill
+    block.memory.trace = []
+    _, _, packed = exception_tile(rng, 0, 40, ref.D24S8)
+    result = block.split(a, packed)
+    block.merge(b)
+    assert block.merge(a) == packed
+    assert block.memory.trace == [("R", a), ("W", a, result.record), ("R", b), ("R", a)]
+    assert block.status() == 1
+
+
+def test_cache_off_counts():
+    # one META_READ for every command, one META_WRITE for every command whose line is dirty
+    rng = random.Random(14)
+    block = surface_block()
+    tiles = [ref.tile_on_line(0x0100, line) for line in range(32)]
+    block.write_register(ref.REG_CONTROL, 1)
+    reads, writes = block.meta_reads, block.meta_writes
+    for _ in range(2):
+        for tile in tiles:
+            block.split(tile, exception_tile(rng, 0, 9, ref.D24S8)[2])
+        for tile in tiles:
+            block.merge(tile)
+    assert block.meta_reads - reads == 128
+    assert block.meta_writes - writes == 64
+
+    # cleared again, the first lookup of each tile misses and the rest hit
+    block.write_register(ref.REG_CONTROL, 0)
+    reads, writes = block.meta_reads, block.meta_writes
+    for tile in tiles:
+        block.merge(tile)
+    for tile in tiles:
+        block.split(tile, exception_tile(rng, 0, 9, ref.D24S8)[2])
+    for tile in tiles:
+        block.merge(tile)
+    assert block.meta_reads - reads == 32
+    assert block.meta_writes - writes == 0
+
+
 def test_vectors_match_model():
     words = ref.tile_vectors(ref.S8D24, 2)
     assert words[0] == len(ref.CASES)
