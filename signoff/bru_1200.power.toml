# supply feed points on the M9 mesh at the bump pitch, written by flow/11_final.tcl
[power]
sources.VDD = [["M9", 114.480, 34.425], ["M9", 114.480, 77.625], ["M9", 157.680, 34.425], ["M9", 157.680, 77.625], ["M9", 200.880, 34.425], ["M9", 200.880, 77.625], ["M9", 28.080, 34.425], ["M9", 28.080, 77.625], ["M9", 71.280, 34.425], ["M9", 71.280, 77.625]]
sources.VSS = [["M9", 111.780, 34.425], ["M9", 111.780, 77.625], ["M9", 154.980, 34.425], ["M9", 154.980, 77.625], ["M9", 198.180, 34.425], ["M9", 198.180, 77.625], ["M9", 25.380, 34.425], ["M9", 25.380, 77.625], ["M9", 68.580, 34.425], ["M9", 68.580, 77.625]]
