diff -Naur a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -60,6 +60,12 @@
 opt-in flag are both set. The rule is taken when an order is processed and
 holds to the end of that order.
 
+``CTRL.HALT`` (bit 2) is also clear after a reset. While it is set, a NEW
+that passes the field checks and crosses the opposite best level ends with
+``REJ_HALTED`` and quantity 0, and changes nothing but ``CNT_ORDERS`` and
+``CNT_REJECTS``. Passive NEW orders and cancels are processed as usual. The
+bit is taken when an order is processed, as the rule is.
+
 The following are not modelled: fill credits and ``CNT_CREDIT_ERRORS``
 pulses, update buffer back-pressure, latency, resets in the middle of an
 order, and the AHB-Lite protocol itself. An order offered while
@@ -104,6 +110,14 @@
 
    python3 -m pytest -q build/revb/src/tests
 
+The revision B1 patch adds the tests of ``CTRL.HALT`` in
+``tests/test_model_halt.py`` beside them, and they run against the model of
+revision B1 after ``make revb1-src``.
+
+.. code-block:: sh
+
+   python3 -m pytest -q build/revb1/src/tests
+
 4. Vectors
 ==========
 
diff -Naur a/model/mfe_model.py b/model/mfe_model.py
--- a/model/mfe_model.py
+++ b/model/mfe_model.py
@@ -47,6 +47,7 @@
     REJ_BAND       = 10
     REJ_QUANTITY   = 11
     REJ_PEAK       = 12
+    REJ_HALTED     = 13
 
 
 class Reg(IntEnum):
@@ -250,6 +251,7 @@
         self.book = [[Level() for _ in range(LEVELS)] for _ in range(2)]
         self.enable = 1
         self.stp_rule = 0
+        self.halt = 0
         self.band_base = 0
         self.fill_credits = 16
         self.counters = {reg: 0 for reg in COUNTERS}
@@ -272,6 +274,12 @@
             return None
         return max(levels) if side == BUY else min(levels)
 
+    def crosses(self, side, level):
+        best = self.best(1 - side)
+        if best is None:
+            return False
+        return best <= level if side == BUY else best >= level
+
     def _count(self, reg, amount=1):
         self.counters[reg] = (self.counters[reg] + amount) & MASK32
 
@@ -291,6 +299,11 @@
         level = (order["price"] - self.band_base) & MASK32
         code = self._check(order, level)
 
+        # A halted crossing NEW is rejected after the field checks
+        if (code is None and order["opcode"] == OP_NEW and self.halt
+                and self.crosses(order["side"], level)):
+            code = Status.REJ_HALTED
+
         # The rule is taken with the order and holds to its end
         rule_b = bool(self.stp_rule)
 
@@ -466,7 +479,7 @@
         if reg == Reg.ID:
             return OKAY, BLOCK_ID
         if reg == Reg.CTRL:
-            return OKAY, self.enable | self.stp_rule << 1
+            return OKAY, self.enable | self.stp_rule << 1 | self.halt << 2
         if reg == Reg.BAND_BASE:
             return OKAY, self.band_base
         if reg == Reg.FILL_CREDITS:
@@ -482,10 +495,11 @@
         reg = Reg(address)
         data &= MASK32
 
-        # ENABLE and STP_RULE are written together and never refused
+        # ENABLE, STP_RULE and HALT are written together and never refused
         if reg == Reg.CTRL:
             self.enable = data & 1
             self.stp_rule = data >> 1 & 1
+            self.halt = data >> 2 & 1
             return OKAY
 
         # The transaction model is always idle, so only the book decides.
diff -Naur a/tests/test_model_halt.py b/tests/test_model_halt.py
--- a/tests/test_model_halt.py
+++ b/tests/test_model_halt.py
@@ -0,0 +1,437 @@
+# ============================================================================
+# test_model_halt.py : reference model tests of CTRL.HALT
+# ============================================================================
+
+import sys
+from pathlib import Path
+
+import pytest
+
+REPO = Path(__file__).resolve().parents[1]
+sys.path.insert(0, str(REPO / "model"))
+
+import gen_vectors                                  # noqa: E402
+import mfe_model as m                               # noqa: E402
+from mfe_model import BUY, SELL, Status, Reg, OKAY  # noqa: E402
+
+BASE = 1000
+
+RUN        = 0x1
+RULE_B     = 0x3
+HALT       = 0x5
+HALT_B     = 0x7
+
+FILL = m.REC_FILL
+SELF = m.REC_SELF_TRADE
+
+# ============================================================================
+# Order and record utilities
+# ============================================================================
+
+
+@pytest.fixture
+def engine():
+    dut = m.SweepEngine()
+    assert dut.write(Reg.BAND_BASE, BASE) == OKAY
+    return dut
+
+
+@pytest.fixture
+def halted(engine):
+    assert engine.write(Reg.CTRL, HALT) == OKAY
+    return engine
+
+
+def new(dut, side, level, quantity, handle, owner=9, **flags):
+    return dut.process(m.new_order(side, BASE + level, quantity, handle,
+                                   owner=owner, **flags))
+
+
+def cancel(dut, side, level, handle):
+    return dut.process(m.cancel_order(side, BASE + level, handle))
+
+
+def status(beats):
+    record = m.decode_record(beats[-1].lanes[0])
+    return record["code"], record["quantity"]
+
+
+def records(beats):
+    """(type, resting handle, quantity) of every lane record before the status."""
+    found = []
+    for beat in beats[:-1]:
+        for i in range(m.LANES):
+            if beat.valid >> i & 1:
+                record = m.decode_record(beat.lanes[i])
+                found.append((record["type"], record["resting_handle"],
+                              record["quantity"]))
+    return found
+
+
+def totals(updates):
+    return [(u["side"], u["level"], u["total"])
+            for u in map(m.decode_update, updates)]
+
+
+def snapshot(dut):
+    """Head, count and packed records of every level of both sides."""
+    return [[(ring.head, ring.count,
+              [record.pack() for record in ring.orders()])
+             for ring in side] for side in dut.book]
+
+
+def counters(dut):
+    return {reg: dut.read(reg)[1] for reg in m.COUNTERS}
+
+
+def assert_halted(dut, result):
+    beats, updates = result
+    assert len(beats) == 1 and beats[0].valid == 1
+    assert status(beats) == (Status.REJ_HALTED, 0)
+    assert updates == []
+
+
+# A book with two levels a side, a reserve order, a hidden order and a
+# partial head. The partial head needs a trade, so the halt is lifted for it.
+def sample_book(dut):
+    ctrl = dut.read(Reg.CTRL)[1]
+    dut.write(Reg.CTRL, ctrl & ~0x4)
+    new(dut, SELL, 10, 40, 1, owner=5, stp=True)
+    new(dut, SELL, 10, 300, 2, owner=6, reserve=True, peak=50)
+    new(dut, SELL, 12, 70, 3, owner=7, hidden=True)
+    new(dut, BUY, 5, 90, 4, owner=5, stp=True)
+    new(dut, BUY, 3, 60, 5, owner=8)
+    new(dut, BUY, 10, 15, 6, owner=8, ioc=True)
+    assert dut.level(SELL, 10).orders()[0].displayed == 25
+    dut.write(Reg.CTRL, ctrl)
+
+
+# Every resting order shows in the records of two IOC sweeps
+def sweep_all(dut):
+    return [new(dut, BUY, 63, 5000, 90, ioc=True),
+            new(dut, SELL, 0, 5000, 91, ioc=True)]
+
+# ============================================================================
+# CTRL.HALT
+# ============================================================================
+
+
+def test_reset_value_trades(engine):
+    assert engine.read(Reg.CTRL) == (OKAY, RUN)
+    new(engine, SELL, 10, 30, 1, owner=1)
+    beats, updates = new(engine, BUY, 10, 20, 2, owner=2)
+    assert records(beats) == [(FILL, 1, 20)]
+    assert status(beats) == (Status.FILLED, 0)
+    assert totals(updates) == [(SELL, 10, 10)]
+
+
+@pytest.mark.parametrize("data, value", [
+    (0x00000004, 0x4),
+    (0x00000005, 0x5),
+    (0x00000006, 0x6),
+    (0x00000007, 0x7),
+    (0xFFFFFFFF, 0x7),
+    (0xFFFFFFFB, 0x3),
+])
+def test_ctrl_fields(engine, data, value):
+    assert engine.write(Reg.CTRL, data) == OKAY
+    assert engine.read(Reg.CTRL) == (OKAY, value)
+    assert engine.ready == bool(value & 1)
+
+
+def test_revision_probe(engine):
+    assert engine.write(Reg.CTRL, 0x6) == OKAY
+    assert engine.read(Reg.CTRL) == (OKAY, 0x6)
+    assert engine.read(Reg.ID) == (OKAY, m.BLOCK_ID)
+    with pytest.raises(RuntimeError):
+        new(engine, BUY, 1, 1, 1)
+    assert engine.write(Reg.CTRL, RUN) == OKAY
+    assert engine.read(Reg.CTRL) == (OKAY, RUN)
+    assert engine.read(Reg.CNT_ORDERS) == (OKAY, 0)
+
+
+def test_core_reset_clears_halt(engine):
+    engine.write(Reg.CTRL, HALT_B)
+    engine.reset()
+    assert engine.read(Reg.CTRL) == (OKAY, RUN)
+    engine.write(Reg.BAND_BASE, BASE)
+    new(engine, SELL, 10, 30, 1, owner=1)
+    beats, _ = new(engine, BUY, 10, 20, 2, owner=2)
+    assert status(beats) == (Status.FILLED, 0)
+
+
+def test_halt_taken_per_order(engine):
+    for step, ctrl in enumerate([HALT, RUN, HALT_B, RULE_B, HALT]):
+        handle = 10 * step
+        new(engine, SELL, 10, 30, handle + 1, owner=1)
+        engine.write(Reg.CTRL, ctrl)
+        result = new(engine, BUY, 10, 30, handle + 2, owner=2)
+        if ctrl & 0x4:
+            assert_halted(engine, result)
+            cancel(engine, SELL, 10, handle + 1)
+        else:
+            assert status(result[0]) == (Status.FILLED, 0)
+        assert engine.book_empty()
+
+# ============================================================================
+# Crossing and passive NEW orders
+# ============================================================================
+
+
+@pytest.mark.parametrize("side, level", [(BUY, 10), (BUY, 11), (BUY, 63),
+                                         (SELL, 5), (SELL, 4), (SELL, 0)])
+def test_crossing_new_rejected(halted, side, level):
+    sample_book(halted)
+    before = snapshot(halted)
+    counts = counters(halted)
+
+    assert_halted(halted, new(halted, side, level, 500, 20))
+
+    assert snapshot(halted) == before
+    counts[Reg.CNT_ORDERS] += 1
+    counts[Reg.CNT_REJECTS] += 1
+    assert counters(halted) == counts
+
+
+@pytest.mark.parametrize("side, level", [(BUY, 9), (BUY, 0), (SELL, 6),
+                                         (SELL, 63)])
+def test_passive_new_rests(halted, side, level):
+    sample_book(halted)
+    beats, updates = new(halted, side, level, 25, 20)
+    assert records(beats) == []
+    assert status(beats) == (Status.RESTED, 25)
+    assert totals(updates)[-1] == (side, level,
+                                   halted.level(side, level).total())
+    assert halted.level(side, level).orders()[-1].handle == 20
+
+
+def test_empty_opposite_side_never_crosses(halted):
+    beats, _ = new(halted, BUY, 63, 10, 1)
+    assert status(beats) == (Status.RESTED, 10)
+    beats, _ = new(halted, BUY, 0, 10, 2)
+    assert status(beats) == (Status.RESTED, 10)
+    assert_halted(halted, new(halted, SELL, 63, 10, 3))
+
+
+def test_passive_remainder_rules(halted):
+    new(halted, SELL, 20, 10, 1)
+    beats, updates = new(halted, BUY, 19, 30, 2, ioc=True)
+    assert status(beats) == (Status.IOC_CANCELLED, 30)
+    assert updates == []
+    beats, _ = new(halted, BUY, 19, 4096, 3)
+    assert status(beats) == (Status.SIZE_CANCELLED, 4096)
+    for handle in range(32):
+        new(halted, BUY, 18, 1, 100 + handle)
+    beats, _ = new(halted, BUY, 18, 1, 200)
+    assert status(beats) == (Status.LEVEL_FULL, 1)
+    assert halted.counters[Reg.CNT_REJECTS] == 0
+
+
+# Each pair of orders goes in one after the other, and the second crosses
+# only because of the first
+def test_best_level_moves(halted):
+    new(halted, SELL, 20, 10, 1)
+    beats, _ = new(halted, SELL, 15, 10, 2)
+    assert status(beats) == (Status.RESTED, 10)
+    assert_halted(halted, new(halted, BUY, 15, 10, 3))
+    cancel(halted, SELL, 15, 2)
+    beats, _ = new(halted, BUY, 15, 10, 4)
+    assert status(beats) == (Status.RESTED, 10)
+    assert_halted(halted, new(halted, SELL, 15, 10, 5))
+    beats, _ = new(halted, SELL, 16, 10, 6)
+    assert status(beats) == (Status.RESTED, 10)
+
+# ============================================================================
+# Every kind of crossing NEW
+# ============================================================================
+
+
+@pytest.mark.parametrize("ctrl", [HALT, HALT_B])
+@pytest.mark.parametrize("flags", [
+    {},
+    {"ioc": True},
+    {"hidden": True},
+    {"reserve": True, "peak": 20},
+    {"stp": True},
+    {"ioc": True, "hidden": True, "reserve": True, "peak": 1, "stp": True},
+])
+@pytest.mark.parametrize("owner", [5, 9])
+def test_every_kind_rejected(engine, ctrl, flags, owner):
+    sample_book(engine)
+    engine.write(Reg.CTRL, ctrl)
+    before = snapshot(engine)
+    for side, level in [(BUY, 12), (SELL, 3)]:
+        assert_halted(engine, new(engine, side, level, 400, 30, owner=owner,
+                                  **flags))
+    assert snapshot(engine) == before
+    assert engine.read(Reg.CNT_SELF_TRADES) == (OKAY, 0)
+    assert engine.read(Reg.CTRL) == (OKAY, ctrl)
+
+
+# Under rule B the aggressor and the head of each level opt in, so the same
+# order self-trades once the halt is cleared
+def test_halt_with_rule_b(engine):
+    sample_book(engine)
+    engine.write(Reg.CTRL, HALT_B)
+    assert_halted(engine, new(engine, BUY, 10, 60, 30, owner=5, stp=True))
+    assert engine.read(Reg.CTRL) == (OKAY, HALT_B)
+
+    engine.write(Reg.CTRL, RULE_B)
+    beats, updates = new(engine, BUY, 10, 60, 31, owner=5, stp=True)
+    assert records(beats) == [(SELF, 1, 25), (FILL, 2, 50), (FILL, 2, 10)]
+    assert status(beats) == (Status.FILLED, 0)
+    assert totals(updates) == [(SELL, 10, 40)]
+    assert engine.read(Reg.CNT_SELF_TRADES) == (OKAY, 1)
+
+# ============================================================================
+# Cancels and field checks
+# ============================================================================
+
+
+@pytest.mark.parametrize("side, level, handle, quantity", [
+    (SELL, 10, 2, 300),
+    (SELL, 12, 3, 70),
+    (BUY, 5, 4, 90),
+])
+def test_cancel_found(halted, side, level, handle, quantity):
+    sample_book(halted)
+    count = halted.level(side, level).count
+    beats, updates = cancel(halted, side, level, handle)
+    assert status(beats) == (Status.CANCEL_DONE, quantity)
+    assert totals(updates) == [(side, level,
+                                halted.level(side, level).total())]
+    assert halted.level(side, level).count == count - 1
+
+
+@pytest.mark.parametrize("side, level, handle", [(SELL, 10, 4), (BUY, 5, 1),
+                                                 (BUY, 40, 3)])
+def test_cancel_not_found(halted, side, level, handle):
+    sample_book(halted)
+    before = snapshot(halted)
+    beats, updates = cancel(halted, side, level, handle)
+    assert status(beats) == (Status.NOT_FOUND, 0)
+    assert updates == []
+    assert snapshot(halted) == before
+
+
+def test_cancel_of_best_level_ends_crossing(halted):
+    sample_book(halted)
+    cancel(halted, SELL, 10, 1)
+    cancel(halted, SELL, 10, 2)
+    beats, _ = new(halted, BUY, 11, 5, 40)
+    assert status(beats) == (Status.RESTED, 5)
+    assert_halted(halted, new(halted, BUY, 12, 5, 41))
+
+
+@pytest.mark.parametrize("word, code", [
+    (m.new_order(BUY, BASE + 12, 50, 50) & ~0xF | 0x3, Status.REJ_OPCODE),
+    (m.new_order(BUY, BASE + 12, 50, 50) | 1 << 9, Status.REJ_RESERVED),
+    (m.new_order(BUY, BASE + 12, 50, 50) | 1 << 127, Status.REJ_RESERVED),
+    (m.new_order(BUY, BASE + 64, 50, 50), Status.REJ_BAND),
+    (m.new_order(SELL, BASE - 1, 50, 50), Status.REJ_BAND),
+    (m.new_order(BUY, BASE + 12, 0, 50), Status.REJ_QUANTITY),
+    (m.new_order(SELL, BASE + 3, 50, 50, reserve=True), Status.REJ_PEAK),
+], ids=["opcode", "reserved_low", "reserved_high", "band_above", "band_below",
+        "quantity", "peak"])
+def test_field_checks_come_first(halted, word, code):
+    sample_book(halted)
+    before = snapshot(halted)
+    beats, updates = halted.process(word)
+    assert status(beats) == (code, 0)
+    assert updates == []
+    assert snapshot(halted) == before
+    assert halted.read(Reg.CNT_REJECTS) == (OKAY, 1)
+
+
+def test_counters(halted):
+    sample_book(halted)
+    start = counters(halted)
+    assert_halted(halted, new(halted, BUY, 10, 5, 60))
+    assert_halted(halted, new(halted, SELL, 5, 5, 61, ioc=True))
+    new(halted, BUY, 8, 5, 62)
+    new(halted, SELL, 11, 5, 63)
+    cancel(halted, BUY, 8, 62)
+    cancel(halted, BUY, 8, 62)
+    halted.process(m.new_order(BUY, BASE + 10, 0, 64))
+
+    change = {reg: counters(halted)[reg] - start[reg] for reg in m.COUNTERS}
+    assert change == {Reg.CNT_ORDERS: 7, Reg.CNT_FILLS: 0,
+                      Reg.CNT_SELF_TRADES: 0, Reg.CNT_REJECTS: 3,
+                      Reg.CNT_UPDATES: 3, Reg.CNT_CREDIT_ERRORS: 0}
+
+# ============================================================================
+# Book after a halt
+# ============================================================================
+
+
+# The halted engine and a twin that never saw the halted orders must sweep
+# alike once the halt is cleared
+def test_halted_orders_leave_no_trace(engine):
+    twin = m.SweepEngine()
+    twin.write(Reg.BAND_BASE, BASE)
+    sample_book(engine)
+    sample_book(twin)
+
+    engine.write(Reg.CTRL, HALT)
+    for i, flags in enumerate([{}, {"ioc": True}, {"hidden": True},
+                               {"reserve": True, "peak": 30},
+                               {"stp": True}]):
+        assert_halted(engine, new(engine, BUY, 12, 500, 70 + i, owner=5,
+                                  **flags))
+        assert_halted(engine, new(engine, SELL, 3, 500, 80 + i, owner=5,
+                                  **flags))
+    engine.write(Reg.CTRL, RUN)
+
+    assert sweep_all(engine) == sweep_all(twin)
+    assert engine.book_empty()
+
+# ============================================================================
+# Workloads
+# ============================================================================
+
+
+@pytest.fixture(scope="module")
+def workload():
+    return [word for word, _, _ in gen_vectors.workload(orders=600)]
+
+
+def engine_under(ctrl):
+    dut = m.SweepEngine()
+    dut.write(Reg.BAND_BASE, gen_vectors.BAND_BASE)
+    dut.write(Reg.CTRL, ctrl)
+    return dut
+
+
+# Under a halt every order that is not rejected for it behaves as on an
+# engine that never saw the halted ones, and nothing ever trades
+@pytest.mark.parametrize("ctrl", [HALT, HALT_B])
+def test_halted_workload_is_filtered_workload(workload, ctrl):
+    halted = engine_under(ctrl)
+    running = engine_under(ctrl & ~0x4)
+    rejected = 0
+    for word in workload:
+        before = snapshot(halted)
+        result = halted.process(word)
+        if status(result[0])[0] == Status.REJ_HALTED:
+            assert m.decode_order(word)["opcode"] == m.OP_NEW
+            assert_halted(halted, result)
+            assert snapshot(halted) == before
+            rejected += 1
+            continue
+        assert running.process(word) == result
+        assert (halted.best(BUY) is None or halted.best(SELL) is None
+                or halted.best(BUY) < halted.best(SELL))
+
+    assert rejected > 20
+    assert halted.read(Reg.CNT_FILLS) == (OKAY, 0)
+    assert halted.read(Reg.CNT_SELF_TRADES) == (OKAY, 0)
+    assert (halted.read(Reg.CNT_REJECTS)[1]
+            == running.read(Reg.CNT_REJECTS)[1] + rejected)
+
+
+def test_halt_clear_is_revision_b(workload):
+    toggled = engine_under(HALT_B)
+    toggled.write(Reg.CTRL, RULE_B)
+    plain = engine_under(RULE_B)
+    assert ([toggled.process(w) for w in workload]
+            == [plain.process(w) for w in workload])
diff -Naur a/tests/test_model_ruleb.py b/tests/test_model_ruleb.py
--- a/tests/test_model_ruleb.py
+++ b/tests/test_model_ruleb.py
@@ -93,9 +93,9 @@
 @pytest.mark.parametrize("data, value", [
     (0x00000002, 0x2),
     (0x00000003, 0x3),
-    (0xFFFFFFFF, 0x3),
-    (0xFFFFFFFD, 0x1),
-    (0xFFFFFFFC, 0x0),
+    (0xFFFFFFFF, 0x7),
+    (0xFFFFFFFD, 0x5),
+    (0xFFFFFFFC, 0x4),
 ])
 def test_ctrl_fields(engine, data, value):
     assert engine.write(Reg.CTRL, data) == OKAY
