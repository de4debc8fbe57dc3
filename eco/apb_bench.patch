diff --git a/model/bench_runs.py b/model/bench_runs.py
index 7e58e1c..6668639 100644
--- a/model/bench_runs.py
+++ b/model/bench_runs.py
@@ -377,6 +377,20 @@ def restart():
 # CGAIN with address bit 8 set: unmapped
 MOVED_ADDRESS = rg.CGAIN | 0x100
 
+# writes of the apb run whose address moves: setup phase's address, access phase's address, data, and the
+# writable register of the two, which a legal write of the same data then changes
+MOVED_WRITES = (
+    (rg.CGAIN, MOVED_ADDRESS, 0x0101, rg.CGAIN),
+    (MOVED_ADDRESS, rg.CGAIN, 0x0202, rg.CGAIN),
+    (rg.ID, rg.LOCK, 0x0B0B_0123, rg.LOCK),
+    (rg.SWEEP_START, rg.SWEEP_STEP, 0x5A5A, rg.SWEEP_STEP),
+    (rg.CTRL, rg.CGAIN, 0x0B05, rg.CGAIN),
+    (rg.CORNER, rg.CTRL, 0x0001, rg.CTRL),
+)
+
+# writes of the apb run with no setup phase, after its rst_n pulse: address and data
+WRITES_WITHOUT_SETUP = ((MOVED_ADDRESS, 0x0F0F), (rg.CGAIN, 0x0A05))
+
 
 def unmapped_neighbours(mapped):
     """Unmapped addresses that differ from a mapped register in one of the address bits 2 to 11."""
@@ -441,11 +455,36 @@ def apb():
     add(tr.read(rg.CTRL, edge))
     for address in readable:
         add(tr.read(address, edge))
-    # writes whose access phase drives another address than their setup phase: the error response follows
-    # the setup phase and the register follows the access phase, so neither writes CGAIN
-    add(tr.moved_write(rg.CGAIN, 0x0101, MOVED_ADDRESS, edge))
-    add(tr.moved_write(MOVED_ADDRESS, 0x0101, rg.CGAIN, edge))
-    add(tr.read(rg.CGAIN, edge))
+    # writes whose word address moves between the setup and the access phase: each writes nothing and returns
+    # the setup phase's error response. Reads of both addresses follow where mapped, the access phase's first,
+    # so that a CTRL read falls while a wrongly started transfer would still be pending; then a legal write
+    # that lands.
+    for setup_address, access_address, data, target in MOVED_WRITES:
+        add(tr.moved_write(setup_address, data, access_address, edge))
+        for address in (access_address, setup_address):
+            if address in readable:
+                add(tr.read(address, edge))
+        add(tr.write(target, data, edge))
+        add(tr.read(target, edge))
+        # the legal CTRL write's transfer is pending for about four pclk cycles
+        if target == rg.CTRL:
+            edge += 9
+    # only apb_paddr[11:2] names a register, so a write whose address moves in bits 1 and 0 alone lands
+    add(tr.moved_write(rg.CORNER, 0x0C3C, rg.CORNER | 2, edge))
+    add(tr.read(rg.CORNER, edge))
+    # an rst_n pulse one idle pclk cycle after a read of MOVED_ADDRESS, then writes with no setup phase, each
+    # followed by a CGAIN read. The reset clears apb_pslverr but not setup_word, which still holds
+    # MOVED_ADDRESS's word. So the first write, in the first cycle after the reset, completes with apb_pslverr 0
+    # at an unmapped address and writes nothing. The second follows the CGAIN read's capture edge and lands.
+    add(tr.read(MOVED_ADDRESS, edge))
+    start = tr.cycle_after(edge - 2)
+    for k in range(start, start + tr.RESET_CYCLES):
+        run.stim[k] &= ~(1 << 29)
+    run.reset_pulse = (start, tr.RESET_CYCLES)
+    edge = tr.first_active_pclk(start + tr.RESET_CYCLES) + 1
+    for address, data in WRITES_WITHOUT_SETUP:
+        add(tr.write_without_setup(address, data, edge))
+        add(tr.read(rg.CGAIN, edge))
     run.transfers = transfers
     return run
 
diff --git a/model/ctr_model.py b/model/ctr_model.py
index 9e9dcbc..407f447 100644
--- a/model/ctr_model.py
+++ b/model/ctr_model.py
@@ -63,19 +63,24 @@ class Transfer:
     """One APB transfer and, once run, its expected response.
 
     A write with an access_address drives that address in its access phase in place of address, as a master
-    that breaks the APB3 rule of a stable apb_paddr would.
+    that breaks the APB3 rule of a stable apb_paddr would. A write with setup False has no setup phase: its
+    apb_psel and apb_penable rise together for the one cycle before edge, against the same rules.
     """
 
-    def __init__(self, kind, address, data, edge, access_address=None):
+    def __init__(self, kind, address, data, edge, access_address=None, setup=True):
+        if not setup and (kind != 1 or access_address is not None):
+            raise ValueError("only a write with a stable address can come without a setup phase")
         self.kind = kind
         self.address = address & 0xFFF
         self.data = data
         self.edge = edge
         self.access_address = None if access_address is None else access_address & 0xFFF
+        self.setup = setup
         self.prdata = 0
         self.pslverr = 0
         self.mask = 0
         self.setup_time = None
+        self.completed = False
 
 
 class CtrModel:
@@ -99,6 +104,8 @@ class CtrModel:
         self._reset_pclk()
         self.clk_sync = [0, 0]
         self.pclk_sync = [0, 0]
+        # setup_word has no reset and no value before the first capture edge
+        self.setup_word = None
 
     # reset
 
@@ -126,6 +133,8 @@ class CtrModel:
 
     def _reset_pclk(self):
         self.apb_regs = rg.config_resets(self.num_ch)
+        self.pready = 0
+        self.pslverr = 0
         self.hold = None
         self.req = 0
         self.ack_sync = [0, 0]
@@ -159,7 +168,7 @@ class CtrModel:
         for first, second in zip(pending, pending[1:]):
             if second.edge - first.edge < 3:
                 raise ValueError(f"APB transfers at pclk edges {first.edge} and {second.edge} overlap")
-        by_setup = {t.edge - 1: t for t in pending}
+        by_setup = {t.edge - 1: t for t in pending if t.setup}
         by_done = {t.edge: t for t in pending}
         pclk_edge = 0
         self._log_status(0)
@@ -175,7 +184,7 @@ class CtrModel:
                 pclk_edge += 1
             self._clk_edge(k)
         for t in pending:
-            if t.setup_time is None:
+            if not t.completed:
                 raise ValueError(f"APB transfer at pclk edge {t.edge} lies past the run")
         return self.outputs
 
@@ -207,14 +216,29 @@ class CtrModel:
             if not active:
                 raise ValueError(f"APB setup at pclk edge {m} falls in reset")
             self._apb_respond(transfer, pclk_time(m))
+            # capture edge
+            self.pslverr = transfer.pslverr
+            self.setup_word = transfer.address >> 2
         done = by_done.get(m)
         if not active:
             if done is not None:
                 raise ValueError(f"APB transfer at pclk edge {m} falls in reset")
             return
+        pready = self.pready
+        self.pready = 1
         ack = self.ack
         self.ack_sync = [ack, self.ack_sync[0]]
-        if done is not None and done.kind == 1 and not done.pslverr:
+        if done is None:
+            return
+        if not done.setup:
+            # no capture edge of its own: the response of the last one, or of the reset
+            if not pready:
+                raise ValueError(f"APB access phase without a setup phase at pclk edge {m} meets apb_pready 0")
+            if self.setup_word is None:
+                raise ValueError(f"APB access phase without a setup phase at pclk edge {m} meets no setup_word")
+            done.pslverr = self.pslverr
+        done.completed = True
+        if done.kind == 1 and not done.pslverr:
             self._apb_write(done)
 
     def pending(self):
@@ -265,8 +289,10 @@ class CtrModel:
         return value, 0xFFFFFFFF & ~flips
 
     def _apb_write(self, t):
-        # the error response is judged on the setup phase's address, the register on the access phase's
+        # a write lands only where its word address at the completing edge equals setup_word
         address = (t.address if t.access_address is None else t.access_address) & ~3
+        if address >> 2 != self.setup_word:
+            return
         masks = rg.config_masks(self.num_ch)
         if address != rg.CTRL and address not in masks:
             return
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 14195b7..465b10d 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -20,13 +20,17 @@ def expect_words(outputs):
 
 
 def apb_words(transfers):
-    """Four words per transfer; a write with a moved access-phase address is kind 3 and carries it as word 4."""
+    """Four words per transfer; a write with a moved access-phase address is kind 3 and carries it as word 4,
+    and a write with no setup phase is kind 4."""
     words = []
     for t in sorted(transfers, key=lambda t: t.edge):
         data = t.data if t.kind == 1 else t.prdata & t.mask
         if t.access_address is not None:
             words += [(3 << 28) | (t.pslverr << 27) | t.edge, t.address, data, t.access_address]
             continue
+        if not t.setup:
+            words += [(4 << 28) | (t.pslverr << 27) | t.edge, t.address, data, 0]
+            continue
         words += [(t.kind << 28) | (t.pslverr << 27) | t.edge, t.address, data, t.mask if t.kind == 2 else 0]
     return words + [0]
 
diff --git a/model/runs.py b/model/runs.py
index 02eb2a1..dcc4253 100644
--- a/model/runs.py
+++ b/model/runs.py
@@ -68,7 +68,8 @@ class Run:
         """Run the model over this run; returns the model."""
         trace = [] if keep_trace else None
         model = cm.CtrModel(NUM_CH, suppress=suppress, trace=trace)
-        transfers = [cm.Transfer(t.kind, t.address, t.data, t.edge, t.access_address) for t in self.transfers]
+        transfers = [cm.Transfer(t.kind, t.address, t.data, t.edge, t.access_address, t.setup)
+                     for t in self.transfers]
         model.run(self.stim, transfers, self.cycles + 20)
         if suppress is None:
             self.model = model
diff --git a/model/traffic.py b/model/traffic.py
index 7f8b6ee..980e89e 100644
--- a/model/traffic.py
+++ b/model/traffic.py
@@ -44,6 +44,14 @@ def apply_edge(pclk_edge):
     return k + 2
 
 
+def cycle_after(pclk_edge):
+    """First stim word driven after pclk edge pclk_edge."""
+    k = 0
+    while cm.clk_time(k) - cm.CLK_PERIOD // 2 <= cm.pclk_time(pclk_edge):
+        k += 1
+    return k
+
+
 def pclk_after(cycle):
     """First pclk edge after clk_dsp edge cycle."""
     m = 0
@@ -65,6 +73,11 @@ def moved_write(address, data, access_address, edge):
     return cm.Transfer(1, address, data, edge, access_address)
 
 
+def write_without_setup(address, data, edge):
+    """A write whose apb_psel and apb_penable rise together for the cycle before edge, against the APB3 rule."""
+    return cm.Transfer(1, address, data, edge, setup=False)
+
+
 def program(settings, first_edge, apply=1):
     """Writes of settings (address, value) from first_edge, then CTRL; returns transfers and the next free edge."""
     transfers = []
diff --git a/tb/ctr_tb_apb.sv b/tb/ctr_tb_apb.sv
index dffa06c..72e7f9a 100644
--- a/tb/ctr_tb_apb.sv
+++ b/tb/ctr_tb_apb.sv
@@ -120,7 +120,7 @@ module ctr_tb_apb (
         return 1;
       end
       completion = int'(head[23:0]);
-      if (head[31:28] != 4'd1 && head[31:28] != 4'd2 && head[31:28] != 4'd3 || head[26:24] != 3'd0) begin
+      if (head[31:28] == 4'd0 || head[31:28] > 4'd4 || head[26:24] != 3'd0) begin
         fail($sformatf("%s: transfer %0d: bad first word %08x", path, i, head));
         return 0;
       end
@@ -129,7 +129,7 @@ module ctr_tb_apb (
         return 0;
       end
       if (transfers[4 * i + 1][31:12] != 20'd0 || transfers[4 * i + 2] == EMPTY || transfers[4 * i + 3] == EMPTY
-          || head[31:28] == 4'd1 && transfers[4 * i + 3] != 32'd0
+          || (head[31:28] == 4'd1 || head[31:28] == 4'd4) && transfers[4 * i + 3] != 32'd0
           || head[31:28] == 4'd3 && transfers[4 * i + 3][31:12] != 20'd0) begin
         fail($sformatf("%s: transfer %0d: bad address, data or mask word", path, i));
         return 0;
@@ -149,7 +149,9 @@ module ctr_tb_apb (
     bit write;
     bit error_expected;
     int completion;
+    int first_phase;
     int waited;
+    bit setup;
     string name;
 
     for (int i = 0; i < transfer_count; i++) begin
@@ -157,31 +159,38 @@ module ctr_tb_apb (
       address = transfers[4 * i + 1][11:0];
       data = transfers[4 * i + 2];
       mask = transfers[4 * i + 3];
-      // kind 3 is a write whose access phase drives the fourth word's address, against the APB3 rule
-      write = head[31:28] == 4'd1 || head[31:28] == 4'd3;
+      // kind 3 is a write whose access phase drives the fourth word's address, and kind 4 a write with no setup
+      // phase, both against the APB3 rules
+      write = head[31:28] != 4'd2;
+      setup = head[31:28] != 4'd4;
       access_address = head[31:28] == 4'd3 ? transfers[4 * i + 3][11:0] : address;
       error_expected = head[27];
       completion = int'(head[23:0]);
       if (head[31:28] == 4'd3)
         name = $sformatf("APB transfer %0d (write 0x%03x, access phase 0x%03x)", i, address, access_address);
+      else if (!setup)
+        name = $sformatf("APB transfer %0d (write 0x%03x, no setup phase)", i, address);
       else if (write)
         name = $sformatf("APB transfer %0d (write 0x%03x)", i, address);
       else
         name = $sformatf("APB transfer %0d (read 0x%03x)", i, address);
 
       // setup phase after edge completion-2, access phase after edge completion-1
-      while (edge_index < completion - 2)
+      first_phase = setup ? completion - 2 : completion - 1;
+      while (edge_index < first_phase)
         @(negedge pclk);
-      if (edge_index > completion - 2)
-        fail($sformatf("%s: setup phase after pclk edge %0d, later than edge %0d", name, edge_index, completion - 2));
+      if (edge_index > first_phase)
+        fail($sformatf("%s: first phase after pclk edge %0d, later than edge %0d", name, edge_index, first_phase));
       apb_psel = 1'b1;
-      apb_penable = 1'b0;
+      apb_penable = !setup;
       apb_pwrite = write;
       apb_paddr = address;
       apb_pwdata = write ? data : 32'd0;
-      @(negedge pclk);
-      apb_penable = 1'b1;
-      apb_paddr = access_address;
+      if (setup) begin
+        @(negedge pclk);
+        apb_penable = 1'b1;
+        apb_paddr = access_address;
+      end
 
       waited = 0;
       do begin
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 7af98db..0020fc6 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -33,9 +33,10 @@ file               contents
                    [23:12] ``out_i``, [11:0] ``out_q``. The list ends with ``ffffffff``. At
                    every other edge ``out_valid`` and the output fields are 0.
 ``apb.hex``        Four words per APB transfer, then a word 0: [31:28] kind (1 write, 2 read,
-                   3 write with a moved address), [27] expected ``apb_pslverr``, [23:0] the
-                   ``pclk`` edge *m* at which the transfer completes (setup phase after edge
-                   *m* - 2); the address; the write data or the expected read data; the read
+                   3 write with a moved address, 4 write with no setup phase), [27] expected
+                   ``apb_pslverr``, [23:0] the ``pclk`` edge *m* at which the transfer
+                   completes (setup phase after edge *m* - 2, access phase after edge
+                   *m* - 1); the address; the write data or the expected read data; the read
                    compare mask (0 for a write, the access phase's address for kind 3).
 ``meta.hex``       Twelve words: stimulus cycles, expected interpolants, flags (bit 0
                    workload figures, bit 1 loop-latency references), carrier-latency channel
@@ -50,12 +51,22 @@ The model decides an APB error and registers read data at the setup edge
 *m* - 1, from the state just before that edge, and a write takes effect at
 edge *m*. A write of kind 3 drives its second word's address in the setup
 phase and its fourth word's address in the access phase, against the APB3
-rule that ``apb_paddr`` holds still. The model judges its error on the setup
-phase's address and writes the register that the access phase's address
-names, or none if that address names no writable register, as ``u_apb``
-does; the block specification does not say which address counts. A transfer is pending from the ``CTRL`` write until the second
-``pclk`` edge after edge *A*, as the block specification (section
-Configuration transfer) gives with two-stage synchronizers. Status registers
+rule that ``apb_paddr`` holds still. The model returns the error response of
+the setup phase's address. Where the two addresses differ in
+``apb_paddr[11:2]``, the write changes no register and starts no
+configuration transfer, as the block specification (section Registers) gives
+from release 1.1. Release 1.0's RTL writes the register that the access
+phase's address names, so the ``apb`` run fails on it. A write of kind 4
+raises ``apb_psel`` and ``apb_penable`` together after edge *m* - 1, against
+the APB3 rule that every transfer has a setup phase. It has no setup edge of
+its own, so it completes with the ``apb_pslverr`` registered at the last setup
+edge, or 0 if an ``rst_n`` pulse came after that edge. It writes if that
+response is 0 and its word address equals ``setup_word``, which holds the word
+address of the last setup edge through any reset (Callirrhoe-CTR ports and
+registers, section APB3 slave). A transfer is pending
+from the ``CTRL`` write until the second ``pclk`` edge after edge *A*, as the
+block specification (section Configuration transfer) gives with two-stage
+synchronizers. Status registers
 cross without a specified cycle, so a status read compares only the bits that
 held still over the 16 ``pclk`` cycles before its setup edge, or since the last
 ``rst_n`` pulse if that is later, because the reset clears the status and its
@@ -70,9 +81,10 @@ traffic starts at the ``clk_dsp`` edge after that write's edge *A*. A restart
 clears the carrier fields only, so a timing loop that ran under the reset
 configuration (``KPT`` = ``KIT`` = 0) would keep the state it reached there.
 The ``apb`` run alone starts traffic at cycle 16 under the reset
-configuration, and ``reset_traffic`` keeps its traffic through each ``rst_n``
-pulse. ``tag_errors`` holds ``test_mode`` at 1 from 40 cycles before to 40
-cycles after its 2-cycle ``rst_n`` pulse. ``test_mode`` bypasses the reset
+configuration. ``reset_traffic`` keeps its traffic through each ``rst_n``
+pulse, and ``apb`` through its one pulse near the end. ``tag_errors`` holds
+``test_mode`` at 1 from 40 cycles before to 40 cycles after its 2-cycle
+``rst_n`` pulse. ``test_mode`` bypasses the reset
 synchronizers (specification, Clocks, reset and modes), so each domain's
 first active edge is its first edge after ``rst_n`` rises.
 
@@ -147,14 +159,23 @@ reset_traffic    15000   11923          six ``rst_n`` pulses under traffic, one
 restart          20000   16765          channel 5 restarted by its MODE restart bit under       DR-8
                                         traffic, with a sample seven cycles before edge A;
                                         channel 3 is VSB
-apb              6000    5700           reset values, read-back masks, ID, unmapped and
+apb              6000    5805           reset values, read-back masks, ID, unmapped and
                                         read-only errors (``VSTART[7]`` among them), the
                                         170 unmapped addresses one address bit (2 to 11)
                                         away from a register, read and written, then the
                                         configuration read back, CTRL while pending,
-                                        CLEAR_ERR alone; two writes whose address moves
-                                        between CGAIN (0x010) and 0x110 from setup to
-                                        access phase, then CGAIN read
+                                        CLEAR_ERR alone; six writes whose word address
+                                        moves from setup to access phase (CGAIN to
+                                        0x110, 0x110 to CGAIN, ID to LOCK, SWEEP_START
+                                        to SWEEP_STEP, CTRL to CGAIN, CORNER to CTRL),
+                                        each followed by reads of both mapped addresses
+                                        and a legal write that lands; a write whose
+                                        address moves in bits 1 and 0 alone; a read of
+                                        0x110, an 8-cycle ``rst_n`` pulse under traffic,
+                                        then two writes with no setup phase, each
+                                        followed by a CGAIN read: to 0x110 in the first
+                                        cycle after the reset, which writes nothing, and
+                                        to CGAIN, which lands
 timing_slow      24000   18198          loop-latency references with the ramp at 6.952 Msym/s   DR-1
 ===============  ======  =============  ======================================================  =========
 
diff --git a/tests/cases/apb/apb.hex b/tests/cases/apb/apb.hex
index bb395fb..0f39471 100644
--- a/tests/cases/apb/apb.hex
+++ b/tests/cases/apb/apb.hex
@@ -2434,12 +2434,140 @@ ffffffff
 00000010
 00000101
 00000110
-38000732
+20000732
+00000010
+00000a04
+ffffffff
+10000735
+00000010
+00000101
+00000000
+20000738
+00000010
+00000101
+ffffffff
+3800073b
 00000110
+00000202
+00000010
+2000073e
+00000010
 00000101
+ffffffff
+10000741
 00000010
-20000735
+00000202
+00000000
+20000744
 00000010
-00000a04
+00000202
+ffffffff
+38000747
+00000004
+0b0b0123
+00000024
+2000074a
+00000024
+081800c8
+ffffffff
+2000074d
+00000004
+43540106
+ffffffff
+10000750
+00000024
+0b0b0123
+00000000
+20000753
+00000024
+0b0b0123
+ffffffff
+30000756
+00000014
+00005a5a
+00000018
+20000759
+00000018
+00000376
+ffffffff
+2000075c
+00000014
+0000f59e
+ffffffff
+1000075f
+00000018
+00005a5a
+00000000
+20000762
+00000018
+00005a5a
+ffffffff
+30000765
+00000000
+00000b05
+00000010
+20000768
+00000010
+00000202
+ffffffff
+2000076b
+00000000
+00000000
+ffffffff
+1000076e
+00000010
+00000b05
+00000000
+20000771
+00000010
+00000b05
+ffffffff
+30000774
+00000020
+00000001
+00000000
+20000777
+00000000
+00000000
+ffffffff
+2000077a
+00000020
+00000af0
+ffffffff
+1000077d
+00000000
+00000001
+00000000
+20000780
+00000000
+00000001
+ffffffff
+3000078c
+00000020
+00000c3c
+00000022
+2000078f
+00000020
+00000c3c
+ffffffff
+28000792
+00000110
+00000000
+00000000
+4000079a
+00000110
+00000f0f
+00000000
+2000079d
+00000010
+00000000
+ffffffff
+400007a0
+00000010
+00000a05
+00000000
+200007a3
+00000010
+00000a05
 ffffffff
 00000000
diff --git a/tests/cases/apb/expect.hex b/tests/cases/apb/expect.hex
index 5fb0a37..618c39d 100644
--- a/tests/cases/apb/expect.hex
+++ b/tests/cases/apb/expect.hex
@@ -10571,875 +10571,1041 @@
 0000154e
 03fde0c0
 0000154f
-04e68f69
+04e50036
 00001551
-09080371
+091f12e3
 00001553
-01f5dd98
+01e5ce20
 00001555
-051b4f1d
+05120e71
 00001556
-06d40ccc
+06bd108f
 00001557
-08ef3333
+08066358
 00001558
-0ada4dc6
+0acd20a6
 00001559
-00ef7068
+00f3e0d1
 0000155a
-02e341e8
+020a628a
 0000155b
-0434416d
+04390fd9
 0000155d
-09f39197
+09fec1c6
 0000155f
-01e15264
+01f3c2f7
 00001560
-03fc3227
+031ad160
 00001561
-05277352
+053a71f3
 00001562
-07cdf016
+07e5e2ac
 00001563
-08fef144
+0806b132
 00001564
-0bea0ce1
+0bcacf44
 00001565
-00d3d18c
+00e0a27d
 00001567
-0416f14d
+041d609c
 00001568
-06e592e9
+06172304
 00001569
-09fc22aa
+090b3293
 0000156a
-0add9ed5
+0adc30fd
 0000156b
-01ddf0df
+01e56197
 0000156c
-0228309c
+021efe49
 0000156d
-05059dd4
+05f81ddb
 0000156f
-08f193b4
+0805a3cc
 00001571
-00ff120e
+000a31f4
 00001573
-04e32e01
+04d9bec6
 00001574
-07e7d30a
+07198304
 00001575
-09f09394
+090243b4
 00001576
-0bd67fee
+0be4c1f4
 00001577
-0111a237
+011bb1c4
 00001578
-03203db9
+03f5ad08
 00001579
-05cc4132
+05d58233
 0000157b
-08f8f38f
+0809038a
 0000157d
-00ffbf89
+00fd9f8f
 0000157f
-04e9325e
+04f602b1
 00001580
-06cde081
+06e8e2cb
 00001581
-09fb93d7
+090ab3cc
 00001582
-0af29e3d
+0ae1ef74
 00001583
-01eb9d31
+01e0dd9c
 00001584
-02ee3cac
+02cb0ed4
 00001585
-051ea060
-00001586
-07d2fdba
-00001587
-08efc2c0
-00001588
-0b083d62
-00001589
-00019ea3
-0000158a
-03da5e88
-0000158b
-0428aed4
-0000158f
-013391fa
-00001591
-05029f0d
-00001592
-06ff7c63
-00001593
-09e13fe2
-00001594
-0af63fa3
-00001595
-004392b1
-00001596
-02ff70f7
-00001597
-04e9eea9
-00001599
-08dd0d93
+051f1fd4
 0000159b
-0117c03a
+01000000
+0000159c
+03000000
 0000159d
-05003d7d
+05000000
 0000159e
-071b4d34
+07000000
 0000159f
-09dd3da1
+09000000
 000015a0
-0bdb92a7
+0b000000
 000015a1
-00e1be65
+00000000
 000015a2
-0329c08e
+02000000
 000015a3
-041f8e58
+04000000
+000015a4
+06000000
 000015a5
-08de4fb1
+08000000
 000015a6
-0ae4c338
+0a000000
 000015a7
-01da6fbf
+01d90f18
 000015a8
-02330e82
+03144d1b
 000015a9
-051a4163
+05200056
 000015aa
-06fcffc3
+07fabfe6
 000015ab
-09ed126f
+09f3f26a
+000015ac
+0b1a832f
 000015ad
-00f2521e
+00df10a4
+000015ae
+0204ec80
 000015af
-04f9535a
+040cb313
 000015b0
-07d362aa
+0603b249
 000015b1
-0806e481
+08144417
 000015b2
-0bff324c
+0a1cd210
 000015b3
-01f00267
+01fdb25e
 000015b4
-03298e2d
+03fd1c96
 000015b5
-05ebe2ff
+05f9534c
+000015b6
+070e440e
 000015b7
-0906f46b
+09198444
+000015b8
+0b1d9129
 000015b9
-00d0c120
+00f60279
+000015ba
+02046d3e
 000015bb
-04059221
+04084221
 000015bc
-06d453f7
+0618f48f
 000015bd
-08e171eb
+08f1429f
 000015be
-0a02f22b
+0a1dd103
 000015bf
-01cd3111
+01d311b0
 000015c0
-022490d5
+03189e3d
 000015c1
-0525e154
+0525e0fa
+000015c2
+071f33c4
 000015c3
-09d02f2b
+09cf9027
+000015c4
+0b1d0192
 000015c5
-00f6c2a1
+00d591ca
 000015c6
-031ce351
+022f4f55
 000015c7
-04227f7d
+0423bf68
 000015c8
-07f44286
+061c6241
 000015c9
-08fbfe53
+08ec6e8f
 000015ca
-0befe2ac
+0a197253
 000015cb
-0115735f
+010462cb
+000015cc
+033c604a
 000015cd
-05fecda9
+05fe3de1
 000015ce
-06fd4031
+070fd0dd
 000015cf
-0929ded3
+091fee66
 000015d0
-0ae5b1d9
+0b1142a6
 000015d1
-000431e9
+002082e4
 000015d2
-02098317
+023880f9
 000015d3
-04e0be36
+04e0de2d
+000015d4
+06feb048
 000015d5
-080dff0d
+0813cead
+000015d6
+0a045230
 000015d7
-01ea500a
+0107319a
+000015d8
+0324d138
 000015d9
-05d9d07c
+05da502f
 000015da
-07e49f87
+07f1d0d6
 000015db
-09cfbf5b
+09dad032
 000015dc
-0bf3cf6e
+0bf6e0f7
 000015dd
-00f41007
+00eb4084
 000015de
-03f44093
+02077123
 000015df
-04d93167
+04db918c
+000015e0
+06f121ec
 000015e1
-08cde0e4
+08d241fb
+000015e2
+0aedff7b
 000015e3
-010cf16d
+01fa106f
+000015e4
+03f1d059
 000015e5
-05d58040
+05d770c7
 000015e6
-06d42102
+07fcd2c1
 000015e7
-09038270
+0908a21f
 000015e8
-0a121de4
+0bebce33
 000015e9
-0010c1e7
+001ae0a9
 000015ea
-02f28f0d
+02ed3f8f
 000015eb
-04da3f34
+04d76fda
 000015ec
-07eb21b1
+060c72b2
 000015ed
-081c41c1
+082a2081
 000015ee
-0b25af02
+0af5bd72
 000015ef
-0107709d
+011f8097
 000015f0
-0306bfbb
+03f81f59
 000015f1
-05e91f45
+05e46fc3
+000015f2
+0714c1a0
 000015f3
-09069f57
+090a1f62
+000015f4
+0b074d94
 000015f5
-00089f42
+00099ff4
+000015f6
+020a5fd0
 000015f7
-04f54f54
+04f0ffc3
 000015f8
-06123ff8
+060e4016
 000015f9
-08fd7e0d
+08e70f5d
 000015fa
-0a15518c
+0a17ce98
 000015fb
-01122f96
+01fb3f12
 000015fc
-0222f114
+031c808d
 000015fd
-05005eff
+05f63f45
+000015fe
+07015e6c
 000015ff
-090f8f4c
+09f08f0f
+00001600
+0b20c047
 00001601
-001cc0d6
+0006bed5
+00001602
+0228d11c
 00001603
-04164f20
+04063e98
 00001604
-07232d98
+06f1fd43
 00001605
-0811f1c8
+08123eea
 00001606
-0be162a6
+0a1a3262
 00001607
-0128b124
+011c1ee3
 00001608
-032ff0d8
+032de12a
 00001609
-0529efc4
+051d2e4b
+0000160a
+07ea6d11
 0000160b
-0902b387
+092f6f98
 0000160c
-0abef184
+0b04e3e3
 0000160d
-002590a1
+00218e2a
 0000160e
-022a9f8b
+022c50f7
 0000160f
-0423601c
+041e9e90
 00001610
-06197e51
+06f59db8
 00001611
-080a036e
+0837ff59
+00001612
+0aeab41d
 00001613
-0100f12b
+01156e2a
+00001614
+0329c094
 00001615
-05119045
+05112f54
 00001616
-070e81ac
+070c1f1f
 00001617
-0924d18c
+091d8dca
 00001618
-0bd2a00d
+0bdd7307
 00001619
-00d89291
+0013508b
 0000161a
-03235ecd
+0227d07d
 0000161b
-0419b0d1
+04175f7f
+0000161c
+06241088
 0000161d
-08248f60
+08f1bda6
+0000161e
+0ae9c1ad
 0000161f
-01dcf221
+0123d2e6
+00001620
+0325f0d5
 00001621
-05338152
+052dee94
 00001622
-0609a3c2
+0734115d
 00001623
-0903eeb6
+09e61fbe
 00001624
-0a060fc2
+0bfa1023
 00001625
-00017f34
+001bf219
 00001626
-02278f1b
+02214187
 00001627
-042b1104
+0429ee49
+00001628
+062ff190
 00001629
-08efff4c
+08fc1123
+0000162a
+0a062f17
 0000162b
-01082d41
+01eecfbd
 0000162c
-0327cfd6
+03173238
 0000162d
-05f2c072
+0505706a
 0000162e
-07fed188
+07183115
 0000162f
-09faaf01
+0902b0f9
 00001630
-0b105fe2
+0b078f10
 00001631
-00e8bef2
+00d49ff0
+00001632
+0208626f
 00001633
-04c1108a
+04f03371
 00001634
-06f67e20
+06f8401f
 00001635
-08060dbe
+08f08150
 00001636
-0aed2f5e
+0afb5fd9
 00001637
-01da9194
+01fa31c4
 00001638
-021390b2
+03f901dd
 00001639
-05c4d0c9
+05fb23f3
+0000163a
+07e3eedb
 0000163b
-09fece5f
+09ee01e0
+0000163c
+0be9a0ed
 0000163d
-00f2e08b
+002321b9
+0000163e
+02f040a7
 0000163f
-04e9bfee
+04fda1c5
 00001640
-07028d81
+06e44e05
 00001641
-08f8d1a5
+0804e034
 00001642
-0bd63eec
+0adda18d
 00001643
-01092c7e
+0105f087
 00001644
-03f4a11a
+03f1df58
 00001645
-05fc3e19
+05e68043
+00001646
+07f65e06
 00001647
-090563c0
+09066d19
+00001648
+0be1b157
 00001649
-00071af2
+00c390d8
+0000164a
+02fedeb7
 0000164b
-04ec6d10
+04d1a0bf
 0000164c
-06158f9e
+060c1ed1
 0000164d
-081991de
+08ee1cf7
 0000164e
-0afc3fe5
+0af7f05e
 0000164f
-0108fe66
+01b6a19e
 00001650
-02ef1fa3
+030eaf65
 00001651
-05d12dfc
+05d79261
 00001652
-070a206a
+0714bfd1
 00001653
-0924deb3
+09e0302b
 00001654
-0b353183
+0b16fef1
 00001655
-001ff253
+00eb3ffd
 00001656
-03075d2f
+0214312d
 00001657
-04c7701d
+04fc8383
+00001658
+060aa02f
 00001659
-081fae21
+08e57250
+0000165a
+0a309da1
 0000165b
-012ed180
+010cfce0
+0000165c
+03077302
 0000165d
-05d7a1b6
+051d628f
 0000165e
-06e9feee
+07f4dfd2
 0000165f
-0913efc3
+09ec918b
 00001660
-0a4371fe
+0b3a1d02
 00001661
-001c8df7
+00ebad29
 00001662
-02226ccf
+02ef83a2
 00001663
-04eb11d6
+0422010b
+00001664
+06e0ef18
 00001665
-080c70e9
+08ef1022
+00001666
+0a301d55
 00001667
-01027dc2
+01d7410d
+00001668
+03dc1283
 00001669
-05e390f8
+0518512a
 0000166a
-07e66dfc
+07dc9e9a
 0000166b
-0901d143
+09eebf97
 0000166c
-0b1670a5
+0b188e84
 0000166d
-0003011a
+00eef1b3
 0000166e
-031f7fd7
+02de508b
 0000166f
-04c91fd4
+041502d9
+00001670
+06ed9ec1
 00001671
-08e5814a
+08f62ed1
 00001672
-0ae54f1d
+0afde013
 00001673
-0117a230
+0105aeaa
 00001674
-02ff7277
+03effe94
 00001675
-05cc9e9e
+050d2384
 00001676
-060aa004
+07094fd8
 00001677
-09c5efe9
+09093d78
+00001678
+0beb7173
 00001679
-0023ef1a
+00f11d9b
+0000167a
+020cfda6
 0000167b
-04fe5dac
+04eb11e5
 0000167c
-071fe290
+061dc176
 0000167d
-08c5cd8f
+08293d11
 0000167e
-0bdb5ef4
+0ae6721a
 0000167f
-011e5cf4
+01d9d0dc
 00001680
-03de3248
+03261e3c
 00001681
-05248da7
+05cda00a
+00001682
+071c62ad
 00001683
-09eecd74
+09396e5a
+00001684
+0bef31d6
 00001685
-00168ec6
+00def2d8
+00001686
+022fdf81
 00001687
-040c3ec8
+04e2b062
 00001688
-06fcf23a
+06073295
 00001689
-08227fe2
+081ad0ad
 0000168a
-0afb50b2
+0a0230d8
 0000168b
-010d00d6
+01e9e0f0
 0000168c
-02d9314c
+032d1073
 0000168d
-05dc3009
+051920ed
+0000168e
+07e78136
 0000168f
-093b2081
+09ec127f
+00001690
+0b19af94
 00001691
-00f27041
+00f26f3f
+00001692
+0227905f
 00001693
-04def07d
+0425c032
 00001694
-07c7df91
+06cc1f70
 00001695
-082cfdb0
+08fb437c
 00001696
-0b1952f6
+0a2f8eac
 00001697
-01cfa002
+010ecf8c
 00001698
-03ece22c
+0326df98
 00001699
-050e110a
+05fb5f13
 0000169a
-06bd2ed1
+07beae50
 0000169b
-09071c63
+0931520a
 0000169c
-0a16e40c
+0b3dde7d
 0000169d
-00c9b222
+002bee83
 0000169e
-02fd42d6
+022aef2d
 0000169f
-042112bb
+04dcfdc1
+000016a0
+06c39e84
 000016a1
-08ea0fd4
+082e3f92
+000016a2
+0a3f5ec9
 000016a3
-01ee32f9
+01155c3c
+000016a4
+03293f61
 000016a5
-050303f9
+05ea7c5f
 000016a6
-07e5116c
+07d5d00e
 000016a7
-09f543b6
+09eb2eda
 000016a8
-0bf5432f
+0b382fb4
 000016a9
-00161fd7
+00ea2d5b
 000016aa
-030370d4
+0217ef94
 000016ab
-04e90253
+04026cf6
+000016ac
+06e991dc
 000016ad
-0821033b
+08c300bd
+000016ae
+0a2e809c
 000016af
-01167c61
+01f8e179
+000016b0
+03fd8f79
 000016b1
-05f16ec0
+05149ff4
 000016b2
-0612a339
+07f66328
 000016b3
-093930a7
+09e2f31b
 000016b4
-0ada51a0
+0b28914d
 000016b5
-00f7bc7a
+00260320
 000016b6
-021b8e70
+02e7eea2
 000016b7
-04f61cff
+0426c1af
 000016b8
-0720e08c
+060b02f6
 000016b9
-0818607a
+08098341
 000016ba
-0bdcc120
+0a26b14e
 000016bb
-01e3ee29
+01333134
 000016bc
-03402f04
+03e31d36
 000016bd
-05daae46
+052cbf95
+000016be
+071c4115
 000016bf
-09ddc213
+09f720f6
+000016c0
+0b25309d
 000016c1
-00ed0e1a
+00263f58
+000016c2
+02f30be9
 000016c3
-04bedfb9
+04206cb1
 000016c4
-06167ca5
+06285f09
 000016c5
-08c81284
+08ceee62
 000016c6
-0aebc1cc
+0a225fb2
 000016c7
-0100dd50
+01241ff1
 000016c8
-023d812e
+030bcbc3
 000016c9
-05c93f1b
+0519bcac
+000016ca
+07322ded
 000016cb
-09e7e1d8
+09ca3dd0
+000016cc
+0b20bed8
 000016cd
-0011ddc6
+0024e16e
+000016ce
+0219fd28
 000016cf
-04eeee20
+041e3eb6
 000016d0
-0709cd35
+062cbe36
 000016d1
-080f413d
+08e0afa5
 000016d2
-0bea4276
+0a232e6a
 000016d3
-01225e30
+0114421c
 000016d4
-03fbf136
+03162fa2
 000016d5
-050c4f0d
+0514306b
+000016d6
+07155f95
 000016d7
-090f901f
+09f5716c
 000016d8
-0ae3b280
+0b26ee3d
 000016d9
-0026ed33
+000d42ba
 000016da
-02caef39
+02fc5208
 000016db
-0414a0f5
+04f9c15a
 000016dc
-06080128
+06f6e107
 000016dd
-08e9fe9f
+080490ab
+000016de
+0a244df5
 000016df
-010c5cbd
+0122230e
+000016e0
+03da3279
 000016e1
-0513c12d
+05f3118d
 000016e2
-070c528b
+07e461de
 000016e3
-09c60ef8
+090dcdfd
 000016e4
-0bf1d23d
+0b18bdbe
 000016e5
-00e24e87
+00310115
 000016e6
-03e67e25
+02d1015f
 000016e7
-04128f1d
+040e80db
+000016e8
+06e981d2
 000016e9
-08c8f190
+08fdcc39
+000016ea
+0a04bdd8
 000016eb
-01d780ac
+01162e17
+000016ec
+03e2ff87
 000016ed
-050dacd3
+052e7f61
 000016ee
-06128f99
+0701e126
 000016ef
-09f56378
+09d94d2c
 000016f0
-0a0d716d
+0bf13e8e
 000016f1
-00f7e101
+00f08da8
 000016f2
-02260f42
+02056e26
 000016f3
-04fe4ca7
+042d6e1b
+000016f4
+061db09b
 000016f5
-082662d0
+08c7fffd
+000016f6
+0aeabfb5
 000016f7
-01146038
+01f05fe7
+000016f8
+03219df9
 000016f9
-05e54f15
+0502be09
 000016fa
-071c5db0
+072c00bd
 000016fb
-0930d12b
+09d6829c
 000016fc
-0b110f6a
+0bf4c0f7
 000016fd
-00031f5d
+00047140
 000016fe
-032b6022
+0227eec9
 000016ff
-04d2a234
+04cd6fa7
 00001700
-06250f88
+06250156
+00001701
+08eef30d
 00001702
-0a027d10
+0a0c41e4
 00001703
-01daae00
+010a5fb7
 00001704
-0207af25
+0316bf53
 00001705
-05da632f
+05c4a19b
+00001706
+070e7220
 00001707
-080d4021
+09fd80e0
+00001708
+0b239234
 00001709
-00d3bcc4
+000bfcdc
+0000170a
+02010edc
 0000170b
-04f79150
+04e89139
 0000170c
-071fc20a
+06f15276
 0000170d
-09e69f13
+080f8e87
 0000170e
-0b05ec84
+0a2c922c
 0000170f
-01fe1dbe
+01170c17
 00001710
-03fc8d62
+03fabdd8
 00001711
-05080f15
+0509cf8b
+00001712
+07e041db
 00001713
-08e94db0
+09263ec2
+00001714
+0b22e21d
 00001715
-002ed02e
+001c2edd
+00001716
+02063d3b
 00001717
-04f73f17
+04fddeed
 00001718
-060a71df
+06e1e0fe
 00001719
-09108d8a
+08250149
 0000171a
-0a1efede
+0a0b6227
 0000171b
-01360088
+011d0271
 0000171c
-0214ad83
+03188da6
 0000171d
-05dda09c
+05e13072
 0000171e
-07fb3108
+07ea302d
 0000171f
-082c7f41
+090362dc
 00001720
-0b235206
+0bf00224
 00001721
-0013fe5f
+001cb2bd
 00001722
-031a4fb2
+021fbed9
 00001723
-04dd0126
+04e0119e
+00001724
+06ef8fb6
 00001725
-0924007a
+08efb22f
+00001726
+0ad931da
 00001727
-01ef2d8e
+0120cfb9
+00001728
+03186041
 00001729
-05ec205e
+05ee80fe
 0000172a
-06fc613f
+07ee6fa4
 0000172b
-0818aee0
+090581b4
 0000172c
-0a09f3be
+0bcad152
 0000172d
-00deaf7e
+000fcd90
 0000172e
-02031151
+0205812e
 0000172f
-04e8c002
+04ee20b3
+00001730
+06eb7fd1
 00001731
-0928dc05
+0831f2e7
+00001732
+0ac540b4
 00001733
-01d660e3
+01ebbe4c
+00001734
+03f530ea
 00001735
-05d0e04e
+05e4020a
 00001736
-07fe20f9
+07ee6fe2
 00001737
-0832dbb7
+09427388
 00001738
-0bfe1353
+0bc9b093
 00001739
-00ca8006
+00d5df28
 0000173a
-03f31fba
+02f58fb0
 0000173b
-04c5dfb6
+04dd52df
 0000173c
-06f34fd6
+06f8ef9d
 0000173d
-090c2e6d
+08225154
 0000173e
-0a14a214
+0ad8c160
 0000173f
-01c8bfba
+01d14e50
 00001740
-02fb3cca
+030a9e6d
 00001741
-05d83e2f
+05d721ce
+00001742
+07047f3a
 00001743
-08d9c024
+09fc3e1e
+00001744
+0befd23a
 00001745
-00dad171
+00ceee81
+00001746
+0227bdef
 00001747
-04f59dbe
+04d8f049
 00001748
-07ecf050
+0606eeec
 00001749
-09e22e63
+080b8d9b
 0000174a
-0b2850f7
+0a07e28d
 0000174b
-01eb6232
+01d6c0e1
 0000174c
-030c1bf5
+033c5e7a
 0000174d
-050aaf0a
+05ed8f6a
+0000174e
+07f9feba
 0000174f
-08172c95
+0933c01e
+00001750
+0b17c221
 00001751
-00e5503c
+00e411c4
+00001752
+023d9fed
 00001753
-04175035
+04ff8ead
 00001754
-06f9d2d7
+06e34e87
 00001755
-0922dead
+082b218c
 00001756
-0a1e0040
+0a19b163
 00001757
-01db0ea4
+01e4bfb8
 00001758
-02204e23
+032a0175
 00001759
-051a201c
+05fb4e64
+0000175a
+07d17e4c
 0000175b
-08f30229
+09ec509e
+0000175c
+0b14c0af
 0000175d
-00e87fda
+00dc1e8e
+0000175e
+0210b269
 0000175f
-040bdfe0
+04f77f38
 00001760
-0700f35b
+06d11e50
 00001761
-09cbe242
+08c9ee42
 00001762
-0b114ffa
+0a11003b
 00001763
-01021136
+01ea5025
 00001764
-03316052
+03fb8308
 00001765
-05f4d02b
+0505b056
 00001766
-06ed00ca
+07e6be73
 00001767
-08d03fd1
+09e9dd1b
 00001768
-0a151ffb
+0b124006
 00001769
-00041fbe
+0005f129
 0000176a
-022d40cb
+02ead2f4
 0000176b
-04ecdff2
+040e50ce
+0000176c
+060a1ea5
 0000176d
-09d9bf59
+08ff3d77
+0000176e
+0a158fe1
 0000176f
-01e9cd7b
+01014f89
+00001770
+03e76235
 00001771
-05f7cf01
+0501810e
 00001772
-07d44e9f
+07269f0d
 00001773
-08d510c2
+09ec1dc0
 00001774
-0b0f6fff
+0b129fbd
 00001775
-00d47e50
+00dbce11
 00001776
-030f5012
+02eed127
 ffffffff
diff --git a/tests/cases/apb/meta.hex b/tests/cases/apb/meta.hex
index 9ac5ebc..99a78ba 100644
--- a/tests/cases/apb/meta.hex
+++ b/tests/cases/apb/meta.hex
@@ -1,5 +1,5 @@
 00001770
-0000165a
+000016ad
 00000000
 00000000
 00000000
diff --git a/tests/cases/apb/stim.hex b/tests/cases/apb/stim.hex
index 8281ea8..f9882e0 100644
--- a/tests/cases/apb/stim.hex
+++ b/tests/cases/apb/stim.hex
@@ -5508,14 +5508,14 @@
 32ff20ea
 34e6cf58
 36d4dda7
-38d35e6d
-3afc513e
-3048a112
-32172fc5
-34ef3de6
-36e41d0d
-38d3ee4f
-3a0a4300
+18d35e6d
+1afc513e
+1048a112
+12172fc5
+14ef3de6
+16e41d0d
+18d3ee4f
+1a0a4300
 300e6f93
 321dee51
 3410eda3
diff --git a/tests/model/test_pipeline.py b/tests/model/test_pipeline.py
index 2dd78d6..7f310a8 100644
--- a/tests/model/test_pipeline.py
+++ b/tests/model/test_pipeline.py
@@ -282,7 +282,10 @@ class Registers(unittest.TestCase):
         mapped = [rg.CTRL, rg.ID] + sorted(rg.config_masks(6)) + rg.status_addresses(6)
         neighbours = support.bench_runs.unmapped_neighbours(mapped)
         self.assertEqual(len(neighbours), 173)
-        accesses = [t for t in self.transfers if t.address in neighbours and t.access_address is None]
+        # the block of neighbour accesses ends before the first moved write
+        block_end = min(t.edge for t in self.transfers if t.access_address is not None)
+        accesses = [t for t in self.transfers if t.address in neighbours and t.access_address is None
+                    and t.edge < block_end]
         self.assertEqual({(t.kind, t.address) for t in accesses}, {(k, a) for k in (1, 2) for a in neighbours})
         self.assertTrue(all(t.pslverr for t in accesses))
         ordered = sorted(self.transfers, key=lambda t: t.edge)
@@ -293,14 +296,57 @@ class Registers(unittest.TestCase):
 
     def test_moved_address_writes_change_nothing(self):
         ordered = sorted(self.transfers, key=lambda t: t.edge)
-        moved = [t for t in ordered if t.access_address is not None]
-        self.assertEqual([(t.address, t.access_address, t.pslverr) for t in moved],
-                         [(rg.CGAIN, rg.CGAIN | 0x100, 0), (rg.CGAIN | 0x100, rg.CGAIN, 1)])
-        reads = [t for t in ordered if t.kind == 2 and t.address == rg.CGAIN]
-        before = [t for t in reads if t.edge < moved[0].edge][-1]
-        after = [t for t in reads if t.edge > moved[-1].edge][0]
-        self.assertNotEqual(moved[0].data & 0x0F0F, before.prdata)
-        self.assertEqual(after.prdata, before.prdata)
+        moved = [t for t in ordered if t.access_address is not None and (t.address ^ t.access_address) & ~3]
+        cases = support.bench_runs.MOVED_WRITES
+        self.assertEqual([(t.address, t.access_address, t.data) for t in moved], [case[:3] for case in cases])
+        self.assertEqual([t.pslverr for t in moved], [0, 1, 1, 0, 0, 0])
+        masks = rg.config_masks(6)
+        for t, (setup, access, data, target) in zip(moved, cases):
+            with self.subTest(setup=hex(setup), access=hex(access)):
+                index = ordered.index(t)
+                mapped = [a for a in (access, setup) if a != support.bench_runs.MOVED_ADDRESS]
+                reads = ordered[index + 1:index + 1 + len(mapped)]
+                write, read = ordered[index + 1 + len(mapped):index + 3 + len(mapped)]
+                self.assertEqual([(r.kind, r.address) for r in reads], [(2, a) for a in mapped])
+                for r in reads:
+                    if r.address == rg.CTRL or r.address in masks:
+                        before = [b for b in ordered[:index] if b.kind == 2 and b.address == r.address][-1]
+                        self.assertEqual((r.prdata, r.pslverr), (before.prdata, 0))
+                expected = 1 if target == rg.CTRL else data & masks[target]
+                self.assertNotIn(expected, [r.prdata for r in reads])
+                self.assertEqual((write.kind, write.address, write.data, write.pslverr), (1, target, data, 0))
+                self.assertEqual((read.kind, read.address, read.prdata), (2, target, expected))
+
+    def test_moved_write_to_ctrl_requests_no_transfer(self):
+        model = support.simulated("apb").model
+        ordered = sorted(self.transfers, key=lambda t: t.edge)
+        moved = [t for t in ordered if t.access_address == rg.CTRL][0]
+        legal = [t for t in ordered if t.kind == 1 and t.address == rg.CTRL and t.edge > moved.edge][0]
+        later = [e for e in model.apply_edges if cm.clk_time(e) > moved.setup_time]
+        self.assertEqual(later, [tr.apply_edge(legal.edge)])
+
+    def test_address_moving_in_bits_one_and_zero_lands(self):
+        ordered = sorted(self.transfers, key=lambda t: t.edge)
+        moved = [t for t in ordered if t.access_address is not None and not (t.address ^ t.access_address) & ~3]
+        self.assertEqual([(t.address, t.access_address, t.pslverr) for t in moved], [(rg.CORNER, rg.CORNER | 2, 0)])
+        read = ordered[ordered.index(moved[0]) + 1]
+        self.assertEqual((read.kind, read.address, read.prdata), (2, rg.CORNER, moved[0].data & 0xFFFF))
+
+    def test_write_without_setup_after_reset(self):
+        run = support.simulated("apb")
+        ordered = sorted(self.transfers, key=lambda t: t.edge)
+        writes = [t for t in ordered if not t.setup]
+        cases = support.bench_runs.WRITES_WITHOUT_SETUP
+        self.assertEqual([(t.address, t.data, t.pslverr) for t in writes], [case + (0,) for case in cases])
+        start, length = run.reset_pulse
+        self.assertEqual(writes[0].edge, tr.first_active_pclk(start + length) + 1)
+        # the last capture edge before the reset was at the unmapped address of the first write
+        before = ordered[ordered.index(writes[0]) - 1]
+        self.assertEqual((before.kind, before.address, before.pslverr), (2, support.bench_runs.MOVED_ADDRESS, 1))
+        self.assertLess(cm.pclk_time(before.edge), cm.clk_time(start) - cm.CLK_PERIOD // 2)
+        reads = [ordered[ordered.index(t) + 1] for t in writes]
+        self.assertEqual([(r.kind, r.address, r.prdata, r.pslverr) for r in reads],
+                         [(2, rg.CGAIN, 0, 0), (2, rg.CGAIN, cases[1][1] & 0x0F0F, 0)])
 
     def test_ctrl_while_pending(self):
         ctrl = [t for t in sorted(self.transfers, key=lambda t: t.edge) if t.address == rg.CTRL and t.edge > 300]
