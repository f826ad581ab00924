# supply feed points on the M9 mesh at the bump pitch, written by flow/11_final.tcl
[power]
sources.VDD = [["M9", 117.680, 11.340], ["M9", 117.680, 32.940], ["M9", 117.680, 54.540], ["M9", 117.680, 76.140], ["M9", 117.680, 97.740], ["M9", 139.280, 11.340], ["M9", 139.280, 32.940], ["M9", 139.280, 54.540], ["M9", 139.280, 76.140], ["M9", 139.280, 97.740], ["M9", 160.880, 11.340], ["M9", 160.880, 32.940], ["M9", 160.880, 54.540], ["M9", 160.880, 76.140], ["M9", 160.880, 97.740], ["M9", 182.480, 11.340], ["M9", 182.480, 32.940], ["M9", 182.480, 54.540], ["M9", 182.480, 76.140], ["M9", 182.480, 97.740], ["M9", 204.080, 11.340], ["M9", 204.080, 32.940], ["M9", 204.080, 54.540], ["M9", 204.080, 76.140], ["M9", 204.080, 97.740], ["M9", 31.280, 11.340], ["M9", 31.280, 32.940], ["M9", 31.280, 54.540], ["M9", 31.280, 76.140], ["M9", 31.280, 97.740], ["M9", 52.880, 11.340], ["M9", 52.880, 32.940], ["M9", 52.880, 54.540], ["M9", 52.880, 76.140], ["M9", 52.880, 97.740], ["M9", 74.480, 11.340], ["M9", 74.480, 32.940], ["M9", 74.480, 54.540], ["M9", 74.480, 76.140], ["M9", 74.480, 97.740], ["M9", 9.680, 11.340], ["M9", 9.680, 32.940], ["M9", 9.680, 54.540], ["M9", 9.680, 76.140], ["M9", 9.680, 97.740], ["M9", 96.080, 11.340], ["M9", 96.080, 32.940], ["M9", 96.080, 54.540], ["M9", 96.080, 76.140], ["M9", 96.080, 97.740]]
sources.VSS = [["M9", 103.680, 11.340], ["M9", 103.680, 32.940], ["M9", 103.680, 54.540], ["M9", 103.680, 76.140], ["M9", 103.680, 97.740], ["M9", 114.480, 11.340], ["M9", 114.480, 32.940], ["M9", 114.480, 54.540], ["M9", 114.480, 76.140], ["M9", 114.480, 97.740], ["M9", 146.880, 11.340], ["M9", 146.880, 32.940], ["M9", 146.880, 54.540], ["M9", 146.880, 76.140], ["M9", 146.880, 97.740], ["M9", 168.480, 11.340], ["M9", 168.480, 32.940], ["M9", 168.480, 54.540], ["M9", 168.480, 76.140], ["M9", 168.480, 97.740], ["M9", 190.080, 11.340], ["M9", 190.080, 32.940], ["M9", 190.080, 54.540], ["M9", 190.080, 76.140], ["M9", 190.080, 97.740], ["M9", 211.680, 11.340], ["M9", 211.680, 32.940], ["M9", 211.680, 54.540], ["M9", 211.680, 76.140], ["M9", 211.680, 97.740], ["M9", 28.080, 11.340], ["M9", 28.080, 32.940], ["M9", 28.080, 54.540], ["M9", 28.080, 76.140], ["M9", 28.080, 97.740], ["M9", 6.480, 11.340], ["M9", 6.480, 32.940], ["M9", 6.480, 54.540], ["M9", 6.480, 76.140], ["M9", 6.480, 97.740], ["M9", 60.480, 11.340], ["M9", 60.480, 32.940], ["M9", 60.480, 54.540], ["M9", 60.480, 76.140], ["M9", 60.480, 97.740], ["M9", 82.080, 11.340], ["M9", 82.080, 32.940], ["M9", 82.080, 54.540], ["M9", 82.080, 76.140], ["M9", 82.080, 97.740]]
