# supply feed points on the M9 mesh at the bump pitch, written by flow/11_final.tcl
[power]
sources.VDD = [["M9", 117.680, 12.555], ["M9", 117.680, 34.155], ["M9", 117.680, 55.755], ["M9", 117.680, 77.355], ["M9", 117.680, 98.955], ["M9", 139.280, 12.555], ["M9", 139.280, 34.155], ["M9", 139.280, 55.755], ["M9", 139.280, 77.355], ["M9", 139.280, 98.955], ["M9", 160.880, 12.555], ["M9", 160.880, 34.155], ["M9", 160.880, 55.755], ["M9", 160.880, 77.355], ["M9", 160.880, 98.955], ["M9", 182.480, 12.555], ["M9", 182.480, 34.155], ["M9", 182.480, 55.755], ["M9", 182.480, 77.355], ["M9", 182.480, 98.955], ["M9", 204.080, 12.555], ["M9", 204.080, 34.155], ["M9", 204.080, 55.755], ["M9", 204.080, 77.355], ["M9", 204.080, 98.955], ["M9", 31.280, 12.555], ["M9", 31.280, 34.155], ["M9", 31.280, 55.755], ["M9", 31.280, 77.355], ["M9", 31.280, 98.955], ["M9", 52.880, 12.555], ["M9", 52.880, 34.155], ["M9", 52.880, 55.755], ["M9", 52.880, 77.355], ["M9", 52.880, 98.955], ["M9", 74.480, 12.555], ["M9", 74.480, 34.155], ["M9", 74.480, 55.755], ["M9", 74.480, 77.355], ["M9", 74.480, 98.955], ["M9", 9.680, 12.555], ["M9", 9.680, 34.155], ["M9", 9.680, 55.755], ["M9", 9.680, 77.355], ["M9", 9.680, 98.955], ["M9", 96.080, 12.555], ["M9", 96.080, 34.155], ["M9", 96.080, 55.755], ["M9", 96.080, 77.355], ["M9", 96.080, 98.955]]
sources.VSS = [["M9", 103.680, 12.555], ["M9", 103.680, 34.155], ["M9", 103.680, 55.755], ["M9", 103.680, 77.355], ["M9", 103.680, 98.955], ["M9", 125.280, 12.555], ["M9", 125.280, 34.155], ["M9", 125.280, 55.755], ["M9", 125.280, 77.355], ["M9", 125.280, 98.955], ["M9", 146.880, 12.555], ["M9", 146.880, 34.155], ["M9", 146.880, 55.755], ["M9", 146.880, 77.355], ["M9", 146.880, 98.955], ["M9", 168.480, 12.555], ["M9", 168.480, 34.155], ["M9", 168.480, 55.755], ["M9", 168.480, 77.355], ["M9", 168.480, 98.955], ["M9", 17.280, 12.555], ["M9", 17.280, 34.155], ["M9", 17.280, 55.755], ["M9", 17.280, 77.355], ["M9", 17.280, 98.955], ["M9", 190.080, 12.555], ["M9", 190.080, 34.155], ["M9", 190.080, 55.755], ["M9", 190.080, 77.355], ["M9", 190.080, 98.955], ["M9", 211.680, 12.555], ["M9", 211.680, 34.155], ["M9", 211.680, 55.755], ["M9", 211.680, 77.355], ["M9", 211.680, 98.955], ["M9", 38.880, 12.555], ["M9", 38.880, 34.155], ["M9", 38.880, 55.755], ["M9", 38.880, 77.355], ["M9", 38.880, 98.955], ["M9", 60.480, 12.555], ["M9", 60.480, 34.155], ["M9", 60.480, 55.755], ["M9", 60.480, 77.355], ["M9", 60.480, 98.955], ["M9", 82.080, 12.555], ["M9", 82.080, 34.155], ["M9", 82.080, 55.755], ["M9", 82.080, 77.355], ["M9", 82.080, 98.955]]
