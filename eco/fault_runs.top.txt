# Runs of the patched benches that show the fault that the ECO closes
+test=switch_loss,switch_loss_exact +seed=1
