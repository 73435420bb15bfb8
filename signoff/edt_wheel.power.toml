# feed points at the ends of the M7 straps on the north and south die edges
# written by scripts/power_sources.tcl from the power grid (make power-sources)
[power.sources]
VDD = [
  ["M7", 262.416, 0.100],
  ["M7", 262.416, 226.160],
  ["M7", 254.352, 0.100],
  ["M7", 254.352, 226.160],
  ["M7", 246.288, 0.100],
  ["M7", 246.288, 226.160],
  ["M7", 238.224, 0.100],
  ["M7", 238.224, 226.160],
  ["M7", 230.160, 0.100],
  ["M7", 230.160, 226.160],
  ["M7", 222.096, 0.100],
  ["M7", 222.096, 226.160],
  ["M7", 214.032, 0.100],
  ["M7", 214.032, 226.160],
  ["M7", 205.968, 0.100],
  ["M7", 205.968, 226.160],
  ["M7", 197.904, 0.100],
  ["M7", 197.904, 226.160],
  ["M7", 189.840, 0.100],
  ["M7", 189.840, 226.160],
  ["M7", 181.776, 0.100],
  ["M7", 181.776, 226.160],
  ["M7", 173.712, 0.100],
  ["M7", 173.712, 226.160],
  ["M7", 165.648, 0.100],
  ["M7", 165.648, 226.160],
  ["M7", 157.584, 0.100],
  ["M7", 157.584, 226.160],
  ["M7", 149.520, 0.100],
  ["M7", 149.520, 226.160],
  ["M7", 141.456, 0.100],
  ["M7", 141.456, 226.160],
  ["M7", 133.392, 0.100],
  ["M7", 133.392, 226.160],
  ["M7", 125.328, 0.100],
  ["M7", 125.328, 226.160],
  ["M7", 117.264, 0.100],
  ["M7", 117.264, 226.160],
  ["M7", 109.200, 0.100],
  ["M7", 109.200, 226.160],
  ["M7", 101.136, 0.100],
  ["M7", 101.136, 226.160],
  ["M7", 93.072, 0.100],
  ["M7", 93.072, 226.160],
  ["M7", 85.008, 0.100],
  ["M7", 85.008, 226.160],
  ["M7", 76.944, 0.100],
  ["M7", 76.944, 226.160],
  ["M7", 68.880, 0.100],
  ["M7", 68.880, 226.160],
  ["M7", 60.816, 0.100],
  ["M7", 60.816, 226.160],
  ["M7", 52.752, 0.100],
  ["M7", 52.752, 226.160],
  ["M7", 44.688, 0.100],
  ["M7", 44.688, 226.160],
  ["M7", 36.624, 0.100],
  ["M7", 36.624, 226.160],
  ["M7", 28.560, 0.100],
  ["M7", 28.560, 226.160],
  ["M7", 20.496, 0.100],
  ["M7", 20.496, 226.160],
  ["M7", 12.432, 0.100],
  ["M7", 12.432, 226.160],
]
VSS = [
  ["M7", 258.384, 0.100],
  ["M7", 258.384, 226.160],
  ["M7", 250.320, 0.100],
  ["M7", 250.320, 226.160],
  ["M7", 242.256, 0.100],
  ["M7", 242.256, 226.160],
  ["M7", 234.192, 0.100],
  ["M7", 234.192, 226.160],
  ["M7", 226.128, 0.100],
  ["M7", 226.128, 226.160],
  ["M7", 218.064, 0.100],
  ["M7", 218.064, 226.160],
  ["M7", 210.000, 0.100],
  ["M7", 210.000, 226.160],
  ["M7", 201.936, 0.100],
  ["M7", 201.936, 226.160],
  ["M7", 193.872, 0.100],
  ["M7", 193.872, 226.160],
  ["M7", 185.808, 0.100],
  ["M7", 185.808, 226.160],
  ["M7", 177.744, 0.100],
  ["M7", 177.744, 226.160],
  ["M7", 169.680, 0.100],
  ["M7", 169.680, 226.160],
  ["M7", 161.616, 0.100],
  ["M7", 161.616, 226.160],
  ["M7", 153.552, 0.100],
  ["M7", 153.552, 226.160],
  ["M7", 145.488, 0.100],
  ["M7", 145.488, 226.160],
  ["M7", 137.424, 0.100],
  ["M7", 137.424, 226.160],
  ["M7", 129.360, 0.100],
  ["M7", 129.360, 226.160],
  ["M7", 121.296, 0.100],
  ["M7", 121.296, 226.160],
  ["M7", 113.232, 0.100],
  ["M7", 113.232, 226.160],
  ["M7", 105.168, 0.100],
  ["M7", 105.168, 226.160],
  ["M7", 97.104, 0.100],
  ["M7", 97.104, 226.160],
  ["M7", 89.040, 0.100],
  ["M7", 89.040, 226.160],
  ["M7", 80.976, 0.100],
  ["M7", 80.976, 226.160],
  ["M7", 72.912, 0.100],
  ["M7", 72.912, 226.160],
  ["M7", 64.848, 0.100],
  ["M7", 64.848, 226.160],
  ["M7", 56.784, 0.100],
  ["M7", 56.784, 226.160],
  ["M7", 48.720, 0.100],
  ["M7", 48.720, 226.160],
  ["M7", 40.656, 0.100],
  ["M7", 40.656, 226.160],
  ["M7", 32.592, 0.100],
  ["M7", 32.592, 226.160],
  ["M7", 24.528, 0.100],
  ["M7", 24.528, 226.160],
  ["M7", 16.464, 0.100],
  ["M7", 16.464, 226.160],
  ["M7", 8.400, 0.100],
  ["M7", 8.400, 226.160],
]
