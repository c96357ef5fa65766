# ==============================================================================
# power_sources.toml     Bump feed points, written by flow/power_sources.tcl
# ==============================================================================
[power]
sources.VDD = [
  ["M9", 18.660, 8.660],
  ["M9", 18.660, 12.660],
  ["M9", 18.660, 16.660],
  ["M9", 18.660, 20.660],
  ["M9", 18.660, 58.660],
  ["M9", 18.660, 62.660],
  ["M9", 18.660, 66.660],
  ["M9", 18.660, 70.660],
  ["M9", 18.660, 108.660],
  ["M9", 18.660, 112.660],
  ["M9", 18.660, 116.660],
  ["M9", 18.660, 120.660],
  ["M9", 68.660, 8.660],
  ["M9", 68.660, 12.660],
  ["M9", 68.660, 16.660],
  ["M9", 68.660, 20.660],
  ["M9", 68.660, 58.660],
  ["M9", 68.660, 62.660],
  ["M9", 68.660, 66.660],
  ["M9", 68.660, 70.660],
  ["M9", 68.660, 108.660],
  ["M9", 68.660, 112.660],
  ["M9", 68.660, 116.660],
  ["M9", 68.660, 120.660],
  ["M9", 118.660, 8.660],
  ["M9", 118.660, 12.660],
  ["M9", 118.660, 16.660],
  ["M9", 118.660, 20.660],
  ["M9", 118.660, 58.660],
  ["M9", 118.660, 62.660],
  ["M9", 118.660, 66.660],
  ["M9", 118.660, 70.660],
  ["M9", 118.660, 108.660],
  ["M9", 118.660, 112.660],
  ["M9", 118.660, 116.660],
  ["M9", 118.660, 120.660],
  ["M9", 168.660, 8.660],
  ["M9", 168.660, 12.660],
  ["M9", 168.660, 16.660],
  ["M9", 168.660, 20.660],
  ["M9", 168.660, 58.660],
  ["M9", 168.660, 62.660],
  ["M9", 168.660, 66.660],
  ["M9", 168.660, 70.660],
  ["M9", 168.660, 108.660],
  ["M9", 168.660, 112.660],
  ["M9", 168.660, 116.660],
  ["M9", 168.660, 120.660],
  ["M9", 218.660, 8.660],
  ["M9", 218.660, 12.660],
  ["M9", 218.660, 16.660],
  ["M9", 218.660, 20.660],
  ["M9", 218.660, 58.660],
  ["M9", 218.660, 62.660],
  ["M9", 218.660, 66.660],
  ["M9", 218.660, 70.660],
  ["M9", 218.660, 108.660],
  ["M9", 218.660, 112.660],
  ["M9", 218.660, 116.660],
  ["M9", 218.660, 120.660],
  ["M9", 268.660, 8.660],
  ["M9", 268.660, 12.660],
  ["M9", 268.660, 16.660],
  ["M9", 268.660, 20.660],
  ["M9", 268.660, 58.660],
  ["M9", 268.660, 62.660],
  ["M9", 268.660, 66.660],
  ["M9", 268.660, 70.660],
  ["M9", 268.660, 108.660],
  ["M9", 268.660, 112.660],
  ["M9", 268.660, 116.660],
  ["M9", 268.660, 120.660],
  ["M9", 318.660, 8.660],
  ["M9", 318.660, 12.660],
  ["M9", 318.660, 16.660],
  ["M9", 318.660, 20.660],
  ["M9", 318.660, 58.660],
  ["M9", 318.660, 62.660],
  ["M9", 318.660, 66.660],
  ["M9", 318.660, 70.660],
  ["M9", 318.660, 108.660],
  ["M9", 318.660, 112.660],
  ["M9", 318.660, 116.660],
  ["M9", 318.660, 120.660]
]
sources.VSS = [
  ["M9", 6.160, 33.660],
  ["M9", 6.160, 37.660],
  ["M9", 6.160, 41.660],
  ["M9", 6.160, 45.660],
  ["M9", 6.160, 83.660],
  ["M9", 6.160, 87.660],
  ["M9", 6.160, 91.660],
  ["M9", 6.160, 95.660],
  ["M9", 6.160, 133.660],
  ["M9", 6.160, 137.660],
  ["M9", 6.160, 141.660],
  ["M9", 6.160, 145.660],
  ["M9", 56.160, 33.660],
  ["M9", 56.160, 37.660],
  ["M9", 56.160, 41.660],
  ["M9", 56.160, 45.660],
  ["M9", 56.160, 83.660],
  ["M9", 56.160, 87.660],
  ["M9", 56.160, 91.660],
  ["M9", 56.160, 95.660],
  ["M9", 56.160, 133.660],
  ["M9", 56.160, 137.660],
  ["M9", 56.160, 141.660],
  ["M9", 56.160, 145.660],
  ["M9", 106.160, 33.660],
  ["M9", 106.160, 37.660],
  ["M9", 106.160, 41.660],
  ["M9", 106.160, 45.660],
  ["M9", 106.160, 83.660],
  ["M9", 106.160, 87.660],
  ["M9", 106.160, 91.660],
  ["M9", 106.160, 95.660],
  ["M9", 106.160, 133.660],
  ["M9", 106.160, 137.660],
  ["M9", 106.160, 141.660],
  ["M9", 106.160, 145.660],
  ["M9", 156.160, 33.660],
  ["M9", 156.160, 37.660],
  ["M9", 156.160, 41.660],
  ["M9", 156.160, 45.660],
  ["M9", 156.160, 83.660],
  ["M9", 156.160, 87.660],
  ["M9", 156.160, 91.660],
  ["M9", 156.160, 95.660],
  ["M9", 156.160, 133.660],
  ["M9", 156.160, 137.660],
  ["M9", 156.160, 141.660],
  ["M9", 156.160, 145.660],
  ["M9", 206.160, 33.660],
  ["M9", 206.160, 37.660],
  ["M9", 206.160, 41.660],
  ["M9", 206.160, 45.660],
  ["M9", 206.160, 83.660],
  ["M9", 206.160, 87.660],
  ["M9", 206.160, 91.660],
  ["M9", 206.160, 95.660],
  ["M9", 206.160, 133.660],
  ["M9", 206.160, 137.660],
  ["M9", 206.160, 141.660],
  ["M9", 206.160, 145.660],
  ["M9", 256.160, 33.660],
  ["M9", 256.160, 37.660],
  ["M9", 256.160, 41.660],
  ["M9", 256.160, 45.660],
  ["M9", 256.160, 83.660],
  ["M9", 256.160, 87.660],
  ["M9", 256.160, 91.660],
  ["M9", 256.160, 95.660],
  ["M9", 256.160, 133.660],
  ["M9", 256.160, 137.660],
  ["M9", 256.160, 141.660],
  ["M9", 256.160, 145.660],
  ["M9", 306.160, 33.660],
  ["M9", 306.160, 37.660],
  ["M9", 306.160, 41.660],
  ["M9", 306.160, 45.660],
  ["M9", 306.160, 83.660],
  ["M9", 306.160, 87.660],
  ["M9", 306.160, 91.660],
  ["M9", 306.160, 95.660],
  ["M9", 306.160, 133.660],
  ["M9", 306.160, 137.660],
  ["M9", 306.160, 141.660],
  ["M9", 306.160, 145.660]
]
