--- a/model/dpd.py
+++ b/model/dpd.py
@@ -31,9 +31,9 @@
     theta: tuple = THETA_RESET
     adapt: int = 0
     band: int = 0
-    lambda_n: int = 6
+    lambda_n: int = 8
     freeze: int = 0
-    loop_delay: int = 4
+    loop_delay: int = 6
     first: int = 3
     stride: int = 50
     count: int = 5
--- a/model/plant.py
+++ b/model/plant.py
@@ -26,7 +26,7 @@
     that capture sees when it writes the entry of sample n + delay.
     """
 
-    def __init__(self, band, true_coefs, delay=4, thetas=THETA_RESET):
+    def __init__(self, band, true_coefs, delay=6, thetas=THETA_RESET):
         self.band = band
         self.true_coefs = list(true_coefs)
         self.delay = delay
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -238,6 +238,12 @@
     assert model.window_count == 4 and model.flags == WINDOW
 
 
+def test_reset_settings_pass_the_commit_check():
+    settings = Settings()
+    assert settings.lambda_n == 8 and settings.loop_delay == 6
+    assert settings.valid()
+
+
 def test_commit_edges_and_clear():
     # before the first window a commit is active at once, after it pending
     first = Settings(lambda_n=5)
