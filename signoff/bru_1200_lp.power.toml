# supply feed points on the M9 mesh at the bump pitch, written by flow/11_final.tcl
[power]
sources.VDD = [["M9", 113.400, 34.965], ["M9", 113.400, 78.165], ["M9", 156.600, 34.965], ["M9", 156.600, 78.165], ["M9", 199.800, 34.965], ["M9", 199.800, 78.165], ["M9", 27.000, 34.965], ["M9", 27.000, 78.165], ["M9", 70.200, 34.965], ["M9", 70.200, 78.165]]
sources.VSS = [["M9", 111.240, 34.965], ["M9", 111.240, 78.165], ["M9", 154.440, 34.965], ["M9", 154.440, 78.165], ["M9", 197.640, 34.965], ["M9", 197.640, 78.165], ["M9", 24.840, 34.965], ["M9", 24.840, 78.165], ["M9", 68.040, 34.965], ["M9", 68.040, 78.165]]
