--- a/model/dmttx_model.py
+++ b/model/dmttx_model.py
@@ -58,10 +58,12 @@
 ADDRESS_PROFILE_STATUS   = 0x0003
 ADDRESS_STATUS           = 0x0004
 ADDRESS_OUT_GAIN         = 0x0005
+ADDRESS_OUT_MUTE         = 0x0006
 ADDRESS_LAST_TONE        = 0x0010
 ADDRESS_TONE             = 0x1000
 
 DEFAULT_OUT_GAIN         = 100
+DEFAULT_OUT_MUTE         = 0
 DEFAULT_LAST_TONE        = 127
 
 STATUS_BITS = {
@@ -538,6 +540,7 @@
     beats: list
     clipped: bool
     first: list = field(default_factory=lambda: [True] + [False] * (SYMBOL_BEATS - 1))
+    muted: bool = False
 
 
 @dataclass
@@ -553,7 +556,9 @@
 
     The core applies every configuration set at once. The register block sees
     the sequence bit that the core applied only when the caller reports it
-    with land(), because the crossing time is outside the model.
+    with land(), because the crossing time is outside the model. Both symbols
+    of a pair take OUT_GAIN and MUTE as the core holds them when the pair is
+    complete, so a set that lands between the two is left to the caller.
     """
 
     def __init__(self):
@@ -577,6 +582,7 @@
         self.defaults_mode = True
         self.last_tone = [DEFAULT_LAST_TONE] * PROFILES
         self.out_gain = DEFAULT_OUT_GAIN
+        self.out_mute = DEFAULT_OUT_MUTE
         self.status = 0
 
     def _send_set(self, defaults=False):
@@ -591,6 +597,7 @@
         self.core_sequence = self.sequence
         self.core_last_tones = list(self.last_tone)
         self.core_out_gain = self.out_gain
+        self.core_out_mute = self.out_mute
         self.first_set = False
 
     def land(self):
@@ -631,6 +638,10 @@
         self.out_gain = gain & 0xFFF
         self._send_set()
 
+    def set_out_mute(self, mute):
+        self.out_mute = mute & 1
+        self._send_set()
+
     def write_tone(self, profile, tone, order, gain):
         """Write one tone-table entry. Returns False when refused."""
         profile &= 7
@@ -662,6 +673,8 @@
             self.status &= ~data
         elif address == ADDRESS_OUT_GAIN:
             self.set_out_gain(data)
+        elif address == ADDRESS_OUT_MUTE:
+            self.set_out_mute(data)
         elif ADDRESS_LAST_TONE <= address < ADDRESS_LAST_TONE + PROFILES:
             self.set_last_tone(address - ADDRESS_LAST_TONE, data)
         elif ADDRESS_TONE <= address < ADDRESS_TONE + PROFILES * TONES:
@@ -686,6 +699,8 @@
             return self.status
         if address == ADDRESS_OUT_GAIN:
             return self.out_gain
+        if address == ADDRESS_OUT_MUTE:
+            return self.out_mute
         if ADDRESS_LAST_TONE <= address < ADDRESS_LAST_TONE + PROFILES:
             return self.last_tone[address - ADDRESS_LAST_TONE]
         return 0
@@ -705,6 +720,7 @@
         self.first_set = True
         self.core_last_tones = [DEFAULT_LAST_TONE] * PROFILES
         self.core_out_gain = DEFAULT_OUT_GAIN
+        self.core_out_mute = DEFAULT_OUT_MUTE
         self.hunting = True
         self.current = None
         self.held = None
@@ -780,6 +796,7 @@
 
     def _transmit(self, symbol_a, points_a, symbol_b, points_b):
         gain = self.core_out_gain
+        muted = bool(self.core_out_mute)
         result = transmit_pair(points_a, points_b, gain)
         if result.sat1:
             self._event("SAT1", symbol_a.index)
@@ -791,6 +808,11 @@
             ("B", symbol_b, [point[1] for point in result.z], result.samples_b, result.clip_b),
         )
         for part, symbol, samples, dac, clipped in parts:
+            # A muted symbol sends no beat, so it cannot clip.
+            if muted:
+                self.outputs.append(OutputSymbol(symbol.index, part, symbol.profile, gain,
+                                                 samples, [], [], False, muted=True))
+                continue
             if clipped:
                 self._event("CLIP", symbol.index)
             self.outputs.append(OutputSymbol(symbol.index, part, symbol.profile, gain,
