diff --git a/model/README.rst b/model/README.rst
index 5fad8e5..6b89eae 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -35,6 +35,11 @@ is queued and the reader is then more than TAPS/2 chips before the frame's
 first TRAIN chip. A ring overflow is the exception, and ring.py estimates where
 it falls to within a few chips.
 
+Config.iq_swap stands for AFE_CFG.IQ_SWAP. When it is set, receive exchanges I
+and Q of every sample before the preamble detector and the equalizer, as the
+RTL does in front of the FIFO's read register. The bit is taken as constant
+over a stream, so a change within a frame is not modelled.
+
 Where the specification leaves a choice, the model takes the following:
 
 * The peak search looks at the two chips after the first hit, whether or not
@@ -52,5 +57,6 @@ Tests
 The model tests are run from the repository root with
 ``python3 -m pytest model``. They check the tables, the encoder, the update
 latencies of the taps and the carrier loop, the trace record layout, Viterbi
-error correction, a loopback over a clean and a three-path channel, and that
-every file in tests/cases matches the generator.
+error correction, a loopback over a clean and a three-path channel, that a
+frame with I and Q exchanged at the AFE decodes with iq_swap set and not
+without it, and that every file in tests/cases matches the generator.
diff --git a/model/params.py b/model/params.py
index f855bed..47af86b 100644
--- a/model/params.py
+++ b/model/params.py
@@ -61,6 +61,7 @@ class Config:
     soft_shift: int = 7
     trace: bool = False
     rx_en: bool = True
+    iq_swap: bool = False
 
     @property
     def ctrl(self):
diff --git a/model/receiver.py b/model/receiver.py
index 8aafcf7..bbc19f3 100644
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -73,6 +73,11 @@ def mac_words(frames, trace):
 
 
 def receive(afe_i, afe_q, cfg, aborts=()):
+    # AFE_CFG.IQ_SWAP acts at the FIFO's read register, ahead of the detector
+    # and the ring
+    if cfg.iq_swap:
+        afe_i, afe_q = afe_q, afe_i
+
     descriptors = front_sequencer(detect(afe_i, afe_q), cfg, aborts)
     chip_count = len(afe_i) // 2
     finished = [desc for desc in descriptors if desc.complete and desc.end < chip_count]
diff --git a/model/test_model.py b/model/test_model.py
index 0a2a9a0..60bfb7f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -53,6 +53,15 @@ def test_cases_up_to_date(generator, tmp_path):
         assert filecmp.cmp(path, gen_cases.CASES_DIR / path.name, shallow=False), path.name
 
 
+def test_iq_swap():
+    data = random_bytes(7, 40)
+    stream = build([("idle", 200), ("frame", data, 8), ("idle", 40)], THREE_PATH)
+    cfg = RESET.but(frame_bytes=len(data))
+    exchanged = (stream.afe_q, stream.afe_i)
+    assert [frame.data for frame in receive(*exchanged, cfg.but(iq_swap=True)).frames] == [data]
+    assert [frame.data for frame in receive(*exchanged, cfg).frames] != [data]
+
+
 def test_viterbi_corrects_errors():
     data = random_bytes(4, 100)
     symbols = encode(payload_bits(data))
