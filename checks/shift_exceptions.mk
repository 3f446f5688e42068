# Shift-mode exception checks
