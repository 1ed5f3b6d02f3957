diff --git a/model/dunedin_ime.py b/model/dunedin_ime.py
index ee1a10d..bde86ce 100644
--- a/model/dunedin_ime.py
+++ b/model/dunedin_ime.py
@@ -482,7 +482,7 @@ class Engine:
             SLOTS_USED:  len(self.slots),
             CREDITS:     self.credits,
         }
-        values.update(zip(KEY_OFFSETS, self.key_words))
+        values.update(dict.fromkeys(KEY_OFFSETS, 0))
         if offset not in values:
             return 0, SLVERR
         return values[offset], OKAY
diff --git a/tests/test_model.py b/tests/test_model.py
index 1d982dd..72b984c 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -86,8 +86,9 @@ class CipherTests(unittest.TestCase):
         self.assertEqual(words[3], int(case["KEY3"], 16))
 
         engine = running_engine(bytes.fromhex(case["key"]))
-        self.assertEqual(register(engine, KEY_OFFSETS[0]), int(case["KEY0"], 16))
         self.assertEqual(engine.round_keys, expand_key(KEY))
+        for offset in KEY_OFFSETS:
+            self.assertEqual(engine.read_register(offset), (0, OKAY))
 
     def test_counter_block(self):
         case = INTERFACE["counter_block"]
@@ -492,12 +493,13 @@ class ControlTests(unittest.TestCase):
             self.assertEqual(register(engine, offset), 0)
         self.assertEqual(len(engine.buffer), 0)
         self.assertEqual(register(engine, CONTROL), 1)
-        self.assertEqual(register(engine, KEY_OFFSETS[3]), key_to_registers(KEY)[3])
+        self.assertEqual(register(engine, KEY_OFFSETS[3]), 0)
         self.assertFalse(engine.read_ready() or engine.write_ready())
 
         self.assertFalse(engine.key_load())
         engine.write_register(CONTROL, 0)
         self.assertTrue(engine.key_load())
+        self.assertEqual(engine.round_keys, expand_key(KEY))
         engine.write_register(CONTROL, 1)
         self.assertTrue(engine.read_ready())
 
@@ -531,11 +533,15 @@ class ControlTests(unittest.TestCase):
         self.assertEqual(engine.write_register(CAPABILITY, 0), OKAY)
 
         engine.write_register(KEY_OFFSETS[1], 0xAABBCCDD, strobe=0b0101)
-        self.assertEqual(register(engine, KEY_OFFSETS[1]), 0x00BB00DD)
+        self.assertEqual(register(engine, KEY_OFFSETS[1]), 0)
         engine.write_register(CONTROL, 1)
         self.assertEqual(register(engine, COMMAND), 0)
         self.assertFalse(engine.read_ready())
 
+        engine.write_register(CONTROL, 0)
+        self.assertTrue(engine.key_load())
+        self.assertEqual(engine.round_keys, expand_key(bytes(4) + bytes.fromhex("00bb00dd") + bytes(8)))
+
 
 if __name__ == "__main__":
     unittest.main()
