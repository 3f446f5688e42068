# Runs of the patched benches that show the fault that the ECO closes
+test=resync,switch_loss
