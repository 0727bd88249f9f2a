diff -Naur a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -54,10 +54,15 @@
 idle, ``STATUS.IDLE`` reads one, the credits held equal ``FILL_CREDITS`` and
 no update is buffered.
 
+Self-trade follows rule A after a reset. A ``CTRL`` write with bit 1 set
+selects rule B, under which a reached resting order of the aggressor's owner
+is cancelled only when the aggressor's ``stp`` flag and the resting order's
+opt-in flag are both set. The rule is taken when an order is processed and
+holds to the end of that order.
+
 The following are not modelled: fill credits and ``CNT_CREDIT_ERRORS``
 pulses, update buffer back-pressure, latency, resets in the middle of an
-order, and the AHB-Lite protocol itself. Self-trade follows the revision A
-rule, so the ``stp`` flag is stored and never used. An order offered while
+order, and the AHB-Lite protocol itself. An order offered while
 ``CTRL.ENABLE`` is clear raises ``RuntimeError``, because the order link
 would not take it.
 
@@ -91,6 +96,14 @@
 cancel pairs, and the register map. They also check that the committed vector
 file matches its generator.
 
+The tests of rule B are in ``tests/test_model_ruleb.py``, which the revision
+B patch adds to the patched copy of the sources, so they run against the
+patched model after ``make revb-src``.
+
+.. code-block:: sh
+
+   python3 -m pytest -q build/revb/src/tests
+
 4. Vectors
 ==========
 
diff -Naur a/model/mfe_model.py b/model/mfe_model.py
--- a/model/mfe_model.py
+++ b/model/mfe_model.py
@@ -249,6 +249,7 @@
     def reset(self):
         self.book = [[Level() for _ in range(LEVELS)] for _ in range(2)]
         self.enable = 1
+        self.stp_rule = 0
         self.band_base = 0
         self.fill_credits = 16
         self.counters = {reg: 0 for reg in COUNTERS}
@@ -290,13 +291,16 @@
         level = (order["price"] - self.band_base) & MASK32
         code = self._check(order, level)
 
+        # The rule is taken with the order and holds to its end
+        rule_b = bool(self.stp_rule)
+
         if code is not None:
             self._count(Reg.CNT_REJECTS)
             quantity = 0
         elif order["opcode"] == OP_CANCEL:
             code, quantity = self._cancel(order, level, updates)
         else:
-            code, quantity = self._new(order, level, beats, updates)
+            code, quantity = self._new(order, level, rule_b, beats, updates)
 
         lanes = [0] * LANES
         lanes[0] = status_record(order["handle"], code, quantity)
@@ -336,7 +340,7 @@
 
     # New order
 
-    def _new(self, order, level, beats, updates):
+    def _new(self, order, level, rule_b, beats, updates):
         side = order["side"]
         opposite = 1 - side
         remaining = order["quantity"]
@@ -355,7 +359,7 @@
             if self.book[opposite][sweep_level].count == 0:
                 continue
             remaining = self._sweep_level(order, opposite, sweep_level,
-                                          remaining, beats)
+                                          remaining, rule_b, beats)
             updates.append(self._update(opposite, sweep_level))
 
         if remaining == 0:
@@ -388,7 +392,13 @@
         updates.append(self._update(side, level))
         return Status.RESTED, remaining
 
-    def _sweep_level(self, order, side, level, remaining, beats):
+    @staticmethod
+    def _self_trade(record, order, rule_b):
+        if record.owner != order["owner"]:
+            return False
+        return not rule_b or bool(order["stp"] and record.opt_in)
+
+    def _sweep_level(self, order, side, level, remaining, rule_b, beats):
         book_level = self.book[side][level]
 
         while remaining > 0 and book_level.count > 0:
@@ -404,7 +414,7 @@
                 record = book_level.order(position)
                 valid |= 1 << position
 
-                if record.owner == order["owner"]:
+                if self._self_trade(record, order, rule_b):
                     lanes[position] = trade_record(
                         REC_SELF_TRADE, record.handle, order["handle"],
                         record.displayed, level)
@@ -456,7 +466,7 @@
         if reg == Reg.ID:
             return OKAY, BLOCK_ID
         if reg == Reg.CTRL:
-            return OKAY, self.enable
+            return OKAY, self.enable | self.stp_rule << 1
         if reg == Reg.BAND_BASE:
             return OKAY, self.band_base
         if reg == Reg.FILL_CREDITS:
@@ -472,8 +482,10 @@
         reg = Reg(address)
         data &= MASK32
 
+        # ENABLE and STP_RULE are written together and never refused
         if reg == Reg.CTRL:
             self.enable = data & 1
+            self.stp_rule = data >> 1 & 1
             return OKAY
 
         # The transaction model is always idle, so only the book decides.
diff -Naur a/tests/test_model_ruleb.py b/tests/test_model_ruleb.py
--- a/tests/test_model_ruleb.py
+++ b/tests/test_model_ruleb.py
@@ -0,0 +1,321 @@
+# ============================================================================
+# test_model_ruleb.py : reference model tests of self-trade rule B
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
+RULE_A = 0x1
+RULE_B = 0x3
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
+def rule_b(engine):
+    assert engine.write(Reg.CTRL, RULE_B) == OKAY
+    return engine
+
+
+def new(dut, side, level, quantity, handle, owner, **flags):
+    return dut.process(m.new_order(side, BASE + level, quantity, handle,
+                                   owner=owner, **flags))
+
+
+def cancel(dut, side, level, handle):
+    return dut.process(m.cancel_order(side, BASE + level, handle))
+
+
+def status(beats):
+    return m.decode_record(beats[-1].lanes[0])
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
+def resting(dut, side, level):
+    return [(r.handle, r.displayed, r.reserve)
+            for r in dut.level(side, level).orders()]
+
+
+def self_trades(dut):
+    return dut.read(Reg.CNT_SELF_TRADES)[1]
+
+# ============================================================================
+# CTRL.STP_RULE
+# ============================================================================
+
+
+def test_reset_selects_rule_a(engine):
+    assert engine.read(Reg.CTRL) == (OKAY, RULE_A)
+    new(engine, SELL, 3, 30, 1, owner=5)
+    beats, _ = new(engine, BUY, 3, 10, 2, owner=5, stp=True)
+    assert records(beats) == [(SELF, 1, 30)]
+
+
+@pytest.mark.parametrize("data, value", [
+    (0x00000002, 0x2),
+    (0x00000003, 0x3),
+    (0xFFFFFFFF, 0x3),
+    (0xFFFFFFFD, 0x1),
+    (0xFFFFFFFC, 0x0),
+])
+def test_ctrl_fields(engine, data, value):
+    assert engine.write(Reg.CTRL, data) == OKAY
+    assert engine.read(Reg.CTRL) == (OKAY, value)
+    assert engine.ready == bool(value & 1)
+
+
+def test_revision_probe_leaves_no_order_taken(engine):
+    assert engine.write(Reg.CTRL, 0x2) == OKAY
+    assert engine.read(Reg.CTRL) == (OKAY, 0x2)
+    with pytest.raises(RuntimeError):
+        new(engine, BUY, 1, 1, 1, owner=1)
+    assert engine.write(Reg.CTRL, RULE_A) == OKAY
+    assert engine.read(Reg.CTRL) == (OKAY, RULE_A)
+    assert engine.read(Reg.CNT_ORDERS) == (OKAY, 0)
+
+
+def test_core_reset_returns_rule_a(rule_b):
+    rule_b.reset()
+    assert rule_b.read(Reg.CTRL) == (OKAY, RULE_A)
+    rule_b.write(Reg.BAND_BASE, BASE)
+    new(rule_b, SELL, 3, 30, 1, owner=5)
+    beats, _ = new(rule_b, BUY, 3, 10, 2, owner=5, stp=True)
+    assert records(beats) == [(SELF, 1, 30)]
+
+
+def test_rule_taken_per_order(engine):
+    for step, rule in enumerate([RULE_B, RULE_A, RULE_B]):
+        handle = 10 * step
+        new(engine, SELL, 3, 30, handle + 1, owner=5)
+        engine.write(Reg.CTRL, rule)
+        beats, _ = new(engine, BUY, 3, 10, handle + 2, owner=5, stp=True,
+                       ioc=True)
+        kind = FILL if rule == RULE_B else SELF
+        assert records(beats)[0][:2] == (kind, handle + 1)
+        cancel(engine, SELL, 3, handle + 1)
+
+# ============================================================================
+# Self-trade condition
+# ============================================================================
+
+
+@pytest.mark.parametrize("rule", [RULE_A, RULE_B])
+@pytest.mark.parametrize("aggressor_stp", [False, True])
+@pytest.mark.parametrize("resting_stp", [False, True])
+@pytest.mark.parametrize("owner", [0x155, 0x2AA])
+def test_flag_combinations(engine, rule, aggressor_stp, resting_stp, owner):
+    engine.write(Reg.CTRL, rule)
+    new(engine, SELL, 3, 40, 1, owner=owner, stp=resting_stp)
+    beats, updates = new(engine, BUY, 3, 25, 2, owner=0x155,
+                         stp=aggressor_stp, ioc=True)
+
+    expected = owner == 0x155 and (rule == RULE_A
+                                   or (aggressor_stp and resting_stp))
+    if expected:
+        assert records(beats) == [(SELF, 1, 40)]
+        assert status(beats)["code"] == Status.IOC_CANCELLED
+        assert totals(updates) == [(SELL, 3, 0)]
+    else:
+        assert records(beats) == [(FILL, 1, 25)]
+        assert status(beats)["code"] == Status.FILLED
+        assert resting(engine, SELL, 3) == [(1, 15, 0)]
+    assert self_trades(engine) == int(expected)
+
+
+@pytest.mark.parametrize("aggressor, resting_owner", [(0x002, 0x003),
+                                                      (0x003, 0x002)])
+@pytest.mark.parametrize("aggressor_stp, resting_stp", [(False, True),
+                                                        (True, False),
+                                                        (False, False),
+                                                        (True, True)])
+def test_owners_differ_in_bit_0(rule_b, aggressor, resting_owner,
+                                aggressor_stp, resting_stp):
+    new(rule_b, SELL, 3, 20, 1, owner=resting_owner, stp=resting_stp)
+    new(rule_b, SELL, 3, 20, 2, owner=aggressor, stp=resting_stp)
+    beats, _ = new(rule_b, BUY, 3, 30, 3, owner=aggressor, stp=aggressor_stp,
+                   ioc=True)
+    both = aggressor_stp and resting_stp
+    assert records(beats) == [(FILL, 1, 20),
+                              (SELF, 2, 20) if both else (FILL, 2, 10)]
+
+
+def test_mixed_window(rule_b):
+    for i in range(20):
+        new(rule_b, SELL, 3, 10 + i, 100 + i, owner=6 if i % 4 == 3 else 5,
+            stp=i % 3 == 0)
+    beats, updates = new(rule_b, BUY, 3, 200, 1, owner=5, stp=True)
+
+    found = records(beats)
+    assert [r[1] - 100 for r in found if r[0] == SELF] == [0, 6, 9, 12]
+    assert found[-1] == (FILL, 115, 12)
+    assert status(beats)["code"] == Status.FILLED
+    assert resting(rule_b, SELL, 3) == [(115, 13, 0), (116, 26, 0),
+                                        (117, 27, 0), (118, 28, 0),
+                                        (119, 29, 0)]
+    assert totals(updates) == [(SELL, 3, 123)]
+
+    # Without opt-in the aggressor trades with its own opted-in order
+    beats, _ = new(rule_b, BUY, 3, 200, 2, owner=5, ioc=True)
+    assert [r[0] for r in records(beats)] == [FILL] * 5
+
+
+@pytest.mark.parametrize("head_owner, head_stp", [(6, False), (5, False)])
+def test_behind_exact_fill_not_reached(rule_b, head_owner, head_stp):
+    new(rule_b, SELL, 3, 100, 1, owner=head_owner, stp=head_stp)
+    new(rule_b, SELL, 3, 40, 2, owner=5, stp=True)
+    beats, updates = new(rule_b, BUY, 3, 100, 3, owner=5, stp=True)
+    assert records(beats) == [(FILL, 1, 100)]
+    assert status(beats)["code"] == Status.FILLED
+    assert resting(rule_b, SELL, 3) == [(2, 40, 0)]
+    assert totals(updates) == [(SELL, 3, 40)]
+
+# ============================================================================
+# The flag through record rewrites
+# ============================================================================
+
+
+@pytest.mark.parametrize("first, shape", [(250, [(1, 100, 100),
+                                                 (2, 100, 100)]),
+                                          (330, [(1, 20, 100),
+                                                 (2, 100, 100)])])
+def test_reserve_refresh_keeps_flag(rule_b, first, shape):
+    new(rule_b, SELL, 3, 300, 1, owner=5, reserve=True, peak=100, stp=True)
+    new(rule_b, SELL, 3, 300, 2, owner=5, reserve=True, peak=100)
+    new(rule_b, SELL, 3, 50, 3, owner=6)
+
+    # No opt-in on the aggressor: both own reserve orders trade and refresh
+    beats, _ = new(rule_b, BUY, 3, first, 4, owner=5)
+    assert all(r[0] == FILL for r in records(beats))
+    assert resting(rule_b, SELL, 3) == shape
+    assert all(r.opt_in == (r.handle == 1)
+               for r in rule_b.level(SELL, 3).orders())
+
+    beats, _ = new(rule_b, BUY, 3, 150, 5, owner=5, stp=True, ioc=True)
+    assert records(beats) == [(SELF, 1, shape[0][1]), (FILL, 2, 100),
+                              (FILL, 2, 50)]
+    assert resting(rule_b, SELL, 3) == [(2, 50, 0)]
+
+
+def test_partial_head_keeps_flag(rule_b):
+    new(rule_b, SELL, 3, 100, 1, owner=5, stp=True)
+    new(rule_b, SELL, 3, 60, 2, owner=5)
+    new(rule_b, BUY, 3, 30, 3, owner=7)
+    assert resting(rule_b, SELL, 3) == [(1, 70, 0), (2, 60, 0)]
+    beats, _ = new(rule_b, BUY, 3, 80, 4, owner=5, stp=True, ioc=True)
+    assert records(beats) == [(SELF, 1, 70), (FILL, 2, 60)]
+
+
+def test_cancel_compaction_keeps_flag(rule_b):
+    for i in range(20):
+        new(rule_b, SELL, 3, 10 + i, 100 + i, owner=6 if i % 3 == 2 else 5,
+            stp=bool(i & 1))
+    cancel(rule_b, SELL, 3, 100)
+    cancel(rule_b, SELL, 3, 110)
+    beats, _ = new(rule_b, BUY, 3, 2000, 1, owner=5, stp=True, ioc=True)
+    opted = [r[1] - 100 for r in records(beats) if r[0] == SELF]
+    assert opted == [1, 3, 7, 9, 13, 15, 19]
+
+
+def test_hidden_self_trade_leaves_total(rule_b):
+    new(rule_b, SELL, 3, 40, 1, owner=5, hidden=True, stp=True)
+    new(rule_b, SELL, 3, 50, 2, owner=5, hidden=True)
+    new(rule_b, SELL, 3, 30, 3, owner=5, stp=True)
+    _, updates = new(rule_b, SELL, 3, 20, 4, owner=7)
+    assert totals(updates) == [(SELL, 3, 50)]
+
+    beats, updates = new(rule_b, BUY, 3, 60, 5, owner=5, stp=True, ioc=True)
+    assert records(beats) == [(SELF, 1, 40), (FILL, 2, 50), (SELF, 3, 30),
+                              (FILL, 4, 10)]
+    assert totals(updates) == [(SELL, 3, 10)]
+
+# ============================================================================
+# Workloads against rule A
+# ============================================================================
+
+
+def traffic(dut, words):
+    return [dut.process(word) for word in words]
+
+
+def with_field(word, name, value):
+    lsb, width = m.ORDER_FIELDS[name]
+    mask = (1 << width) - 1
+    return word & ~(mask << lsb) | value << lsb
+
+
+def is_new(word):
+    return m.decode_order(word)["opcode"] == m.OP_NEW
+
+
+@pytest.fixture(scope="module")
+def workload():
+    return [word for word, _, _ in gen_vectors.workload(orders=600)]
+
+
+def engine_under(rule):
+    dut = m.SweepEngine()
+    dut.write(Reg.BAND_BASE, gen_vectors.BAND_BASE)
+    dut.write(Reg.CTRL, rule)
+    return dut
+
+
+def test_rule_b_differs_on_workload(workload):
+    assert (traffic(engine_under(RULE_A), workload)
+            != traffic(engine_under(RULE_B), workload))
+
+
+def test_every_order_opted_in_is_rule_a(workload):
+    words = [with_field(w, "stp", 1) if is_new(w) else w for w in workload]
+    rule_a = engine_under(RULE_A)
+    assert traffic(rule_a, words) == traffic(engine_under(RULE_B), words)
+    assert self_trades(rule_a) > 0
+
+
+def test_no_opt_in_never_self_trades(workload):
+    words = [with_field(w, "stp", 0) if is_new(w) else w for w in workload]
+    rule_b = engine_under(RULE_B)
+
+    # Under rule A, an owner per side never meets itself across the book
+    split = [with_field(w, "owner", 1 + m.decode_order(w)["side"])
+             if is_new(w) else w for w in words]
+    assert traffic(rule_b, words) == traffic(engine_under(RULE_A), split)
+    assert self_trades(rule_b) == 0
