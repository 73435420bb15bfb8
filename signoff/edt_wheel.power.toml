# feed points at the ends of the M7 straps on the north and south die edges
# written by scripts/power_sources.tcl from the power grid (make power-sources)
[power.sources]
VDD = [
  ["M7", 254.352, 0.100],
  ["M7", 254.352, 224.540],
  ["M7", 246.288, 0.100],
  ["M7", 246.288, 224.540],
  ["M7", 238.224, 0.100],
  ["M7", 238.224, 224.540],
  ["M7", 230.160, 0.100],
  ["M7", 230.160, 224.540],
  ["M7", 222.096, 0.100],
  ["M7", 222.096, 224.540],
  ["M7", 214.032, 0.100],
  ["M7", 214.032, 224.540],
  ["M7", 205.968, 0.100],
  ["M7", 205.968, 224.540],
  ["M7", 197.904, 0.100],
  ["M7", 197.904, 224.540],
  ["M7", 189.840, 0.100],
  ["M7", 189.840, 224.540],
  ["M7", 181.776, 0.100],
  ["M7", 181.776, 224.540],
  ["M7", 173.712, 0.100],
  ["M7", 173.712, 224.540],
  ["M7", 165.648, 0.100],
  ["M7", 165.648, 224.540],
  ["M7", 157.584, 0.100],
  ["M7", 157.584, 224.540],
  ["M7", 149.520, 0.100],
  ["M7", 149.520, 224.540],
  ["M7", 141.456, 0.100],
  ["M7", 141.456, 224.540],
  ["M7", 133.392, 0.100],
  ["M7", 133.392, 224.540],
  ["M7", 125.328, 0.100],
  ["M7", 125.328, 224.540],
  ["M7", 117.264, 0.100],
  ["M7", 117.264, 224.540],
  ["M7", 109.200, 0.100],
  ["M7", 109.200, 224.540],
  ["M7", 101.136, 0.100],
  ["M7", 101.136, 224.540],
  ["M7", 93.072, 0.100],
  ["M7", 93.072, 224.540],
  ["M7", 85.008, 0.100],
  ["M7", 85.008, 224.540],
  ["M7", 76.944, 0.100],
  ["M7", 76.944, 224.540],
  ["M7", 68.880, 0.100],
  ["M7", 68.880, 224.540],
  ["M7", 60.816, 0.100],
  ["M7", 60.816, 224.540],
  ["M7", 52.752, 0.100],
  ["M7", 52.752, 224.540],
  ["M7", 44.688, 0.100],
  ["M7", 44.688, 224.540],
  ["M7", 36.624, 0.100],
  ["M7", 36.624, 224.540],
  ["M7", 28.560, 0.100],
  ["M7", 28.560, 224.540],
  ["M7", 20.496, 0.100],
  ["M7", 20.496, 224.540],
  ["M7", 12.432, 0.100],
  ["M7", 12.432, 224.540],
]
VSS = [
  ["M7", 258.384, 0.100],
  ["M7", 258.384, 224.540],
  ["M7", 250.320, 0.100],
  ["M7", 250.320, 224.540],
  ["M7", 242.256, 0.100],
  ["M7", 242.256, 224.540],
  ["M7", 234.192, 0.100],
  ["M7", 234.192, 224.540],
  ["M7", 226.128, 0.100],
  ["M7", 226.128, 224.540],
  ["M7", 218.064, 0.100],
  ["M7", 218.064, 224.540],
  ["M7", 210.000, 0.100],
  ["M7", 210.000, 224.540],
  ["M7", 201.936, 0.100],
  ["M7", 201.936, 224.540],
  ["M7", 193.872, 0.100],
  ["M7", 193.872, 224.540],
  ["M7", 185.808, 0.100],
  ["M7", 185.808, 224.540],
  ["M7", 177.744, 0.100],
  ["M7", 177.744, 224.540],
  ["M7", 169.680, 0.100],
  ["M7", 169.680, 224.540],
  ["M7", 161.616, 0.100],
  ["M7", 161.616, 224.540],
  ["M7", 153.552, 0.100],
  ["M7", 153.552, 224.540],
  ["M7", 145.488, 0.100],
  ["M7", 145.488, 224.540],
  ["M7", 137.424, 0.100],
  ["M7", 137.424, 224.540],
  ["M7", 129.360, 0.100],
  ["M7", 129.360, 224.540],
  ["M7", 121.296, 0.100],
  ["M7", 121.296, 224.540],
  ["M7", 113.232, 0.100],
  ["M7", 113.232, 224.540],
  ["M7", 105.168, 0.100],
  ["M7", 105.168, 224.540],
  ["M7", 97.104, 0.100],
  ["M7", 97.104, 224.540],
  ["M7", 89.040, 0.100],
  ["M7", 89.040, 224.540],
  ["M7", 80.976, 0.100],
  ["M7", 80.976, 224.540],
  ["M7", 72.912, 0.100],
  ["M7", 72.912, 224.540],
  ["M7", 64.848, 0.100],
  ["M7", 64.848, 224.540],
  ["M7", 56.784, 0.100],
  ["M7", 56.784, 224.540],
  ["M7", 48.720, 0.100],
  ["M7", 48.720, 224.540],
  ["M7", 40.656, 0.100],
  ["M7", 40.656, 224.540],
  ["M7", 32.592, 0.100],
  ["M7", 32.592, 224.540],
  ["M7", 24.528, 0.100],
  ["M7", 24.528, 224.540],
  ["M7", 16.464, 0.100],
  ["M7", 16.464, 224.540],
  ["M7", 8.400, 0.100],
  ["M7", 8.400, 224.540],
]
