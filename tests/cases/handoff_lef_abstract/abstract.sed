/^  PIN alarm\[0\]$/,/^  END alarm\[0\]$/s/LAYER M5 ;/LAYER M4 ;/
