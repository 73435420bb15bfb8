# feed points at the ends of the M7 straps on the north and south die edges
# written by scripts/power_sources.tcl from the power grid (make power-sources)
[power.sources]
VDD = [
  ["M7", 258.000, 0.100],
  ["M7", 258.000, 225.080],
  ["M7", 250.320, 0.100],
  ["M7", 250.320, 225.080],
  ["M7", 242.640, 0.100],
  ["M7", 242.640, 225.080],
  ["M7", 234.960, 0.100],
  ["M7", 234.960, 225.080],
  ["M7", 227.280, 0.100],
  ["M7", 227.280, 225.080],
  ["M7", 219.600, 0.100],
  ["M7", 219.600, 225.080],
  ["M7", 211.920, 0.100],
  ["M7", 211.920, 225.080],
  ["M7", 204.240, 0.100],
  ["M7", 204.240, 225.080],
  ["M7", 196.560, 0.100],
  ["M7", 196.560, 225.080],
  ["M7", 188.880, 0.100],
  ["M7", 188.880, 225.080],
  ["M7", 181.200, 0.100],
  ["M7", 181.200, 225.080],
  ["M7", 173.520, 0.100],
  ["M7", 173.520, 225.080],
  ["M7", 165.840, 0.100],
  ["M7", 165.840, 225.080],
  ["M7", 158.160, 0.100],
  ["M7", 158.160, 225.080],
  ["M7", 150.480, 0.100],
  ["M7", 150.480, 225.080],
  ["M7", 142.800, 0.100],
  ["M7", 142.800, 225.080],
  ["M7", 135.120, 0.100],
  ["M7", 135.120, 225.080],
  ["M7", 127.440, 0.100],
  ["M7", 127.440, 225.080],
  ["M7", 119.760, 0.100],
  ["M7", 119.760, 225.080],
  ["M7", 112.080, 0.100],
  ["M7", 112.080, 225.080],
  ["M7", 104.400, 0.100],
  ["M7", 104.400, 225.080],
  ["M7", 96.720, 0.100],
  ["M7", 96.720, 225.080],
  ["M7", 89.040, 0.100],
  ["M7", 89.040, 225.080],
  ["M7", 81.360, 0.100],
  ["M7", 81.360, 225.080],
  ["M7", 73.680, 0.100],
  ["M7", 73.680, 225.080],
  ["M7", 66.000, 0.100],
  ["M7", 66.000, 225.080],
  ["M7", 58.320, 0.100],
  ["M7", 58.320, 225.080],
  ["M7", 50.640, 0.100],
  ["M7", 50.640, 225.080],
  ["M7", 42.960, 0.100],
  ["M7", 42.960, 225.080],
  ["M7", 35.280, 0.100],
  ["M7", 35.280, 225.080],
  ["M7", 27.600, 0.100],
  ["M7", 27.600, 225.080],
  ["M7", 19.920, 0.100],
  ["M7", 19.920, 225.080],
  ["M7", 12.240, 0.100],
  ["M7", 12.240, 225.080],
]
VSS = [
  ["M7", 261.840, 0.100],
  ["M7", 261.840, 225.080],
  ["M7", 254.160, 0.100],
  ["M7", 254.160, 225.080],
  ["M7", 246.480, 0.100],
  ["M7", 246.480, 225.080],
  ["M7", 238.800, 0.100],
  ["M7", 238.800, 225.080],
  ["M7", 231.120, 0.100],
  ["M7", 231.120, 225.080],
  ["M7", 223.440, 0.100],
  ["M7", 223.440, 225.080],
  ["M7", 215.760, 0.100],
  ["M7", 215.760, 225.080],
  ["M7", 208.080, 0.100],
  ["M7", 208.080, 225.080],
  ["M7", 200.400, 0.100],
  ["M7", 200.400, 225.080],
  ["M7", 192.720, 0.100],
  ["M7", 192.720, 225.080],
  ["M7", 185.040, 0.100],
  ["M7", 185.040, 225.080],
  ["M7", 177.360, 0.100],
  ["M7", 177.360, 225.080],
  ["M7", 169.680, 0.100],
  ["M7", 169.680, 225.080],
  ["M7", 162.000, 0.100],
  ["M7", 162.000, 225.080],
  ["M7", 154.320, 0.100],
  ["M7", 154.320, 225.080],
  ["M7", 146.640, 0.100],
  ["M7", 146.640, 225.080],
  ["M7", 138.960, 0.100],
  ["M7", 138.960, 225.080],
  ["M7", 131.280, 0.100],
  ["M7", 131.280, 225.080],
  ["M7", 123.600, 0.100],
  ["M7", 123.600, 225.080],
  ["M7", 115.920, 0.100],
  ["M7", 115.920, 225.080],
  ["M7", 108.240, 0.100],
  ["M7", 108.240, 225.080],
  ["M7", 100.560, 0.100],
  ["M7", 100.560, 225.080],
  ["M7", 92.880, 0.100],
  ["M7", 92.880, 225.080],
  ["M7", 85.200, 0.100],
  ["M7", 85.200, 225.080],
  ["M7", 77.520, 0.100],
  ["M7", 77.520, 225.080],
  ["M7", 69.840, 0.100],
  ["M7", 69.840, 225.080],
  ["M7", 62.160, 0.100],
  ["M7", 62.160, 225.080],
  ["M7", 54.480, 0.100],
  ["M7", 54.480, 225.080],
  ["M7", 46.800, 0.100],
  ["M7", 46.800, 225.080],
  ["M7", 39.120, 0.100],
  ["M7", 39.120, 225.080],
  ["M7", 31.440, 0.100],
  ["M7", 31.440, 225.080],
  ["M7", 23.760, 0.100],
  ["M7", 23.760, 225.080],
  ["M7", 16.080, 0.100],
  ["M7", 16.080, 225.080],
  ["M7", 8.400, 0.100],
  ["M7", 8.400, 225.080],
]
