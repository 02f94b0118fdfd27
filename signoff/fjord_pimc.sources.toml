# Generated from build/fjord_pimc/reports/ir_sources.toml (flow/pdn.tcl) by make ir-sources.

[power]
sources.VDD = [
  ["M7", 229.041, 1.620],
  ["M7", 229.041, 12.420],
  ["M7", 229.041, 23.220],
  ["M7", 229.041, 34.020],
  ["M7", 229.041, 44.820],
  ["M7", 229.041, 55.620],
  ["M7", 229.041, 66.420],
  ["M7", 229.041, 77.220],
  ["M7", 229.041, 88.020],
  ["M7", 229.041, 98.820],
  ["M7", 229.041, 109.620],
  ["M7", 229.041, 120.420],
  ["M7", 229.041, 131.220],
  ["M7", 229.041, 142.020],
  ["M7", 229.041, 152.820],
  ["M7", 218.241, 1.620],
  ["M7", 218.241, 12.420],
  ["M7", 218.241, 23.220],
  ["M7", 218.241, 34.020],
  ["M7", 218.241, 44.820],
  ["M7", 218.241, 55.620],
  ["M7", 218.241, 66.420],
  ["M7", 218.241, 77.220],
  ["M7", 218.241, 88.020],
  ["M7", 218.241, 98.820],
  ["M7", 218.241, 109.620],
  ["M7", 218.241, 120.420],
  ["M7", 218.241, 131.220],
  ["M7", 218.241, 142.020],
  ["M7", 218.241, 152.820],
  ["M7", 207.441, 1.620],
  ["M7", 207.441, 12.420],
  ["M7", 207.441, 23.220],
  ["M7", 207.441, 34.020],
  ["M7", 207.441, 44.820],
  ["M7", 207.441, 55.620],
  ["M7", 207.441, 66.420],
  ["M7", 207.441, 77.220],
  ["M7", 207.441, 88.020],
  ["M7", 207.441, 98.820],
  ["M7", 207.441, 109.620],
  ["M7", 207.441, 120.420],
  ["M7", 207.441, 131.220],
  ["M7", 207.441, 142.020],
  ["M7", 207.441, 152.820],
  ["M7", 196.641, 1.620],
  ["M7", 196.641, 12.420],
  ["M7", 196.641, 23.220],
  ["M7", 196.641, 34.020],
  ["M7", 196.641, 44.820],
  ["M7", 196.641, 55.620],
  ["M7", 196.641, 66.420],
  ["M7", 196.641, 77.220],
  ["M7", 196.641, 88.020],
  ["M7", 196.641, 98.820],
  ["M7", 196.641, 109.620],
  ["M7", 196.641, 120.420],
  ["M7", 196.641, 131.220],
  ["M7", 196.641, 142.020],
  ["M7", 196.641, 152.820],
  ["M7", 185.841, 1.620],
  ["M7", 185.841, 12.420],
  ["M7", 185.841, 23.220],
  ["M7", 185.841, 34.020],
  ["M7", 185.841, 44.820],
  ["M7", 185.841, 55.620],
  ["M7", 185.841, 66.420],
  ["M7", 185.841, 77.220],
  ["M7", 185.841, 88.020],
  ["M7", 185.841, 98.820],
  ["M7", 185.841, 109.620],
  ["M7", 185.841, 120.420],
  ["M7", 185.841, 131.220],
  ["M7", 185.841, 142.020],
  ["M7", 185.841, 152.820],
  ["M7", 175.041, 1.620],
  ["M7", 175.041, 12.420],
  ["M7", 175.041, 23.220],
  ["M7", 175.041, 34.020],
  ["M7", 175.041, 44.820],
  ["M7", 175.041, 55.620],
  ["M7", 175.041, 66.420],
  ["M7", 175.041, 77.220],
  ["M7", 175.041, 88.020],
  ["M7", 175.041, 98.820],
  ["M7", 175.041, 109.620],
  ["M7", 175.041, 120.420],
  ["M7", 175.041, 131.220],
  ["M7", 175.041, 142.020],
  ["M7", 175.041, 152.820],
  ["M7", 164.241, 1.620],
  ["M7", 164.241, 12.420],
  ["M7", 164.241, 23.220],
  ["M7", 164.241, 34.020],
  ["M7", 164.241, 44.820],
  ["M7", 164.241, 55.620],
  ["M7", 164.241, 66.420],
  ["M7", 164.241, 77.220],
  ["M7", 164.241, 88.020],
  ["M7", 164.241, 98.820],
  ["M7", 164.241, 109.620],
  ["M7", 164.241, 120.420],
  ["M7", 164.241, 131.220],
  ["M7", 164.241, 142.020],
  ["M7", 164.241, 152.820],
  ["M7", 153.441, 1.620],
  ["M7", 153.441, 12.420],
  ["M7", 153.441, 23.220],
  ["M7", 153.441, 34.020],
  ["M7", 153.441, 44.820],
  ["M7", 153.441, 55.620],
  ["M7", 153.441, 66.420],
  ["M7", 153.441, 77.220],
  ["M7", 153.441, 88.020],
  ["M7", 153.441, 98.820],
  ["M7", 153.441, 109.620],
  ["M7", 153.441, 120.420],
  ["M7", 153.441, 131.220],
  ["M7", 153.441, 142.020],
  ["M7", 153.441, 152.820],
  ["M7", 142.641, 1.620],
  ["M7", 142.641, 12.420],
  ["M7", 142.641, 23.220],
  ["M7", 142.641, 34.020],
  ["M7", 142.641, 44.820],
  ["M7", 142.641, 55.620],
  ["M7", 142.641, 66.420],
  ["M7", 142.641, 77.220],
  ["M7", 142.641, 88.020],
  ["M7", 142.641, 98.820],
  ["M7", 142.641, 109.620],
  ["M7", 142.641, 120.420],
  ["M7", 142.641, 131.220],
  ["M7", 142.641, 142.020],
  ["M7", 142.641, 152.820],
  ["M7", 131.841, 1.620],
  ["M7", 131.841, 12.420],
  ["M7", 131.841, 23.220],
  ["M7", 131.841, 34.020],
  ["M7", 131.841, 44.820],
  ["M7", 131.841, 55.620],
  ["M7", 131.841, 66.420],
  ["M7", 131.841, 77.220],
  ["M7", 131.841, 88.020],
  ["M7", 131.841, 98.820],
  ["M7", 131.841, 109.620],
  ["M7", 131.841, 120.420],
  ["M7", 131.841, 131.220],
  ["M7", 131.841, 142.020],
  ["M7", 131.841, 152.820],
  ["M7", 121.041, 1.620],
  ["M7", 121.041, 12.420],
  ["M7", 121.041, 23.220],
  ["M7", 121.041, 34.020],
  ["M7", 121.041, 44.820],
  ["M7", 121.041, 55.620],
  ["M7", 121.041, 66.420],
  ["M7", 121.041, 77.220],
  ["M7", 121.041, 88.020],
  ["M7", 121.041, 98.820],
  ["M7", 121.041, 109.620],
  ["M7", 121.041, 120.420],
  ["M7", 121.041, 131.220],
  ["M7", 121.041, 142.020],
  ["M7", 121.041, 152.820],
  ["M7", 110.241, 1.620],
  ["M7", 110.241, 12.420],
  ["M7", 110.241, 23.220],
  ["M7", 110.241, 34.020],
  ["M7", 110.241, 44.820],
  ["M7", 110.241, 55.620],
  ["M7", 110.241, 66.420],
  ["M7", 110.241, 77.220],
  ["M7", 110.241, 88.020],
  ["M7", 110.241, 98.820],
  ["M7", 110.241, 109.620],
  ["M7", 110.241, 120.420],
  ["M7", 110.241, 131.220],
  ["M7", 110.241, 142.020],
  ["M7", 110.241, 152.820],
  ["M7", 99.441, 1.620],
  ["M7", 99.441, 12.420],
  ["M7", 99.441, 23.220],
  ["M7", 99.441, 34.020],
  ["M7", 99.441, 44.820],
  ["M7", 99.441, 55.620],
  ["M7", 99.441, 66.420],
  ["M7", 99.441, 77.220],
  ["M7", 99.441, 88.020],
  ["M7", 99.441, 98.820],
  ["M7", 99.441, 109.620],
  ["M7", 99.441, 120.420],
  ["M7", 99.441, 131.220],
  ["M7", 99.441, 142.020],
  ["M7", 99.441, 152.820],
  ["M7", 88.641, 1.620],
  ["M7", 88.641, 12.420],
  ["M7", 88.641, 23.220],
  ["M7", 88.641, 34.020],
  ["M7", 88.641, 44.820],
  ["M7", 88.641, 55.620],
  ["M7", 88.641, 66.420],
  ["M7", 88.641, 77.220],
  ["M7", 88.641, 88.020],
  ["M7", 88.641, 98.820],
  ["M7", 88.641, 109.620],
  ["M7", 88.641, 120.420],
  ["M7", 88.641, 131.220],
  ["M7", 88.641, 142.020],
  ["M7", 88.641, 152.820],
  ["M7", 77.841, 1.620],
  ["M7", 77.841, 12.420],
  ["M7", 77.841, 23.220],
  ["M7", 77.841, 34.020],
  ["M7", 77.841, 44.820],
  ["M7", 77.841, 55.620],
  ["M7", 77.841, 66.420],
  ["M7", 77.841, 77.220],
  ["M7", 77.841, 88.020],
  ["M7", 77.841, 98.820],
  ["M7", 77.841, 109.620],
  ["M7", 77.841, 120.420],
  ["M7", 77.841, 131.220],
  ["M7", 77.841, 142.020],
  ["M7", 77.841, 152.820],
  ["M7", 67.041, 1.620],
  ["M7", 67.041, 12.420],
  ["M7", 67.041, 23.220],
  ["M7", 67.041, 34.020],
  ["M7", 67.041, 44.820],
  ["M7", 67.041, 55.620],
  ["M7", 67.041, 66.420],
  ["M7", 67.041, 77.220],
  ["M7", 67.041, 88.020],
  ["M7", 67.041, 98.820],
  ["M7", 67.041, 109.620],
  ["M7", 67.041, 120.420],
  ["M7", 67.041, 131.220],
  ["M7", 67.041, 142.020],
  ["M7", 67.041, 152.820],
  ["M7", 56.241, 1.620],
  ["M7", 56.241, 12.420],
  ["M7", 56.241, 23.220],
  ["M7", 56.241, 34.020],
  ["M7", 56.241, 44.820],
  ["M7", 56.241, 55.620],
  ["M7", 56.241, 66.420],
  ["M7", 56.241, 77.220],
  ["M7", 56.241, 88.020],
  ["M7", 56.241, 98.820],
  ["M7", 56.241, 109.620],
  ["M7", 56.241, 120.420],
  ["M7", 56.241, 131.220],
  ["M7", 56.241, 142.020],
  ["M7", 56.241, 152.820],
  ["M7", 45.441, 1.620],
  ["M7", 45.441, 12.420],
  ["M7", 45.441, 23.220],
  ["M7", 45.441, 34.020],
  ["M7", 45.441, 44.820],
  ["M7", 45.441, 55.620],
  ["M7", 45.441, 66.420],
  ["M7", 45.441, 77.220],
  ["M7", 45.441, 88.020],
  ["M7", 45.441, 98.820],
  ["M7", 45.441, 109.620],
  ["M7", 45.441, 120.420],
  ["M7", 45.441, 131.220],
  ["M7", 45.441, 142.020],
  ["M7", 45.441, 152.820],
  ["M7", 34.641, 1.620],
  ["M7", 34.641, 12.420],
  ["M7", 34.641, 23.220],
  ["M7", 34.641, 34.020],
  ["M7", 34.641, 44.820],
  ["M7", 34.641, 55.620],
  ["M7", 34.641, 66.420],
  ["M7", 34.641, 77.220],
  ["M7", 34.641, 88.020],
  ["M7", 34.641, 98.820],
  ["M7", 34.641, 109.620],
  ["M7", 34.641, 120.420],
  ["M7", 34.641, 131.220],
  ["M7", 34.641, 142.020],
  ["M7", 34.641, 152.820],
  ["M7", 23.841, 1.620],
  ["M7", 23.841, 12.420],
  ["M7", 23.841, 23.220],
  ["M7", 23.841, 34.020],
  ["M7", 23.841, 44.820],
  ["M7", 23.841, 55.620],
  ["M7", 23.841, 66.420],
  ["M7", 23.841, 77.220],
  ["M7", 23.841, 88.020],
  ["M7", 23.841, 98.820],
  ["M7", 23.841, 109.620],
  ["M7", 23.841, 120.420],
  ["M7", 23.841, 131.220],
  ["M7", 23.841, 142.020],
  ["M7", 23.841, 152.820],
  ["M7", 13.041, 1.620],
  ["M7", 13.041, 12.420],
  ["M7", 13.041, 23.220],
  ["M7", 13.041, 34.020],
  ["M7", 13.041, 44.820],
  ["M7", 13.041, 55.620],
  ["M7", 13.041, 66.420],
  ["M7", 13.041, 77.220],
  ["M7", 13.041, 88.020],
  ["M7", 13.041, 98.820],
  ["M7", 13.041, 109.620],
  ["M7", 13.041, 120.420],
  ["M7", 13.041, 131.220],
  ["M7", 13.041, 142.020],
  ["M7", 13.041, 152.820],
  ["M7", 2.241, 1.620],
  ["M7", 2.241, 12.420],
  ["M7", 2.241, 23.220],
  ["M7", 2.241, 34.020],
  ["M7", 2.241, 44.820],
  ["M7", 2.241, 55.620],
  ["M7", 2.241, 66.420],
  ["M7", 2.241, 77.220],
  ["M7", 2.241, 88.020],
  ["M7", 2.241, 98.820],
  ["M7", 2.241, 109.620],
  ["M7", 2.241, 120.420],
  ["M7", 2.241, 131.220],
  ["M7", 2.241, 142.020],
  ["M7", 2.241, 152.820]
]
sources.VSS = [
  ["M7", 223.641, 7.020],
  ["M7", 223.641, 17.820],
  ["M7", 223.641, 28.620],
  ["M7", 223.641, 39.420],
  ["M7", 223.641, 50.220],
  ["M7", 223.641, 61.020],
  ["M7", 223.641, 71.820],
  ["M7", 223.641, 82.620],
  ["M7", 223.641, 93.420],
  ["M7", 223.641, 104.220],
  ["M7", 223.641, 115.020],
  ["M7", 223.641, 125.820],
  ["M7", 223.641, 136.620],
  ["M7", 223.641, 147.420],
  ["M7", 212.841, 7.020],
  ["M7", 212.841, 17.820],
  ["M7", 212.841, 28.620],
  ["M7", 212.841, 39.420],
  ["M7", 212.841, 50.220],
  ["M7", 212.841, 61.020],
  ["M7", 212.841, 71.820],
  ["M7", 212.841, 82.620],
  ["M7", 212.841, 93.420],
  ["M7", 212.841, 104.220],
  ["M7", 212.841, 115.020],
  ["M7", 212.841, 125.820],
  ["M7", 212.841, 136.620],
  ["M7", 212.841, 147.420],
  ["M7", 202.041, 7.020],
  ["M7", 202.041, 17.820],
  ["M7", 202.041, 28.620],
  ["M7", 202.041, 39.420],
  ["M7", 202.041, 50.220],
  ["M7", 202.041, 61.020],
  ["M7", 202.041, 71.820],
  ["M7", 202.041, 82.620],
  ["M7", 202.041, 93.420],
  ["M7", 202.041, 104.220],
  ["M7", 202.041, 115.020],
  ["M7", 202.041, 125.820],
  ["M7", 202.041, 136.620],
  ["M7", 202.041, 147.420],
  ["M7", 191.241, 7.020],
  ["M7", 191.241, 17.820],
  ["M7", 191.241, 28.620],
  ["M7", 191.241, 39.420],
  ["M7", 191.241, 50.220],
  ["M7", 191.241, 61.020],
  ["M7", 191.241, 71.820],
  ["M7", 191.241, 82.620],
  ["M7", 191.241, 93.420],
  ["M7", 191.241, 104.220],
  ["M7", 191.241, 115.020],
  ["M7", 191.241, 125.820],
  ["M7", 191.241, 136.620],
  ["M7", 191.241, 147.420],
  ["M7", 180.441, 7.020],
  ["M7", 180.441, 17.820],
  ["M7", 180.441, 28.620],
  ["M7", 180.441, 39.420],
  ["M7", 180.441, 50.220],
  ["M7", 180.441, 61.020],
  ["M7", 180.441, 71.820],
  ["M7", 180.441, 82.620],
  ["M7", 180.441, 93.420],
  ["M7", 180.441, 104.220],
  ["M7", 180.441, 115.020],
  ["M7", 180.441, 125.820],
  ["M7", 180.441, 136.620],
  ["M7", 180.441, 147.420],
  ["M7", 169.641, 7.020],
  ["M7", 169.641, 17.820],
  ["M7", 169.641, 28.620],
  ["M7", 169.641, 39.420],
  ["M7", 169.641, 50.220],
  ["M7", 169.641, 61.020],
  ["M7", 169.641, 71.820],
  ["M7", 169.641, 82.620],
  ["M7", 169.641, 93.420],
  ["M7", 169.641, 104.220],
  ["M7", 169.641, 115.020],
  ["M7", 169.641, 125.820],
  ["M7", 169.641, 136.620],
  ["M7", 169.641, 147.420],
  ["M7", 158.841, 7.020],
  ["M7", 158.841, 17.820],
  ["M7", 158.841, 28.620],
  ["M7", 158.841, 39.420],
  ["M7", 158.841, 50.220],
  ["M7", 158.841, 61.020],
  ["M7", 158.841, 71.820],
  ["M7", 158.841, 82.620],
  ["M7", 158.841, 93.420],
  ["M7", 158.841, 104.220],
  ["M7", 158.841, 115.020],
  ["M7", 158.841, 125.820],
  ["M7", 158.841, 136.620],
  ["M7", 158.841, 147.420],
  ["M7", 148.041, 7.020],
  ["M7", 148.041, 17.820],
  ["M7", 148.041, 28.620],
  ["M7", 148.041, 39.420],
  ["M7", 148.041, 50.220],
  ["M7", 148.041, 61.020],
  ["M7", 148.041, 71.820],
  ["M7", 148.041, 82.620],
  ["M7", 148.041, 93.420],
  ["M7", 148.041, 104.220],
  ["M7", 148.041, 115.020],
  ["M7", 148.041, 125.820],
  ["M7", 148.041, 136.620],
  ["M7", 148.041, 147.420],
  ["M7", 137.241, 7.020],
  ["M7", 137.241, 17.820],
  ["M7", 137.241, 28.620],
  ["M7", 137.241, 39.420],
  ["M7", 137.241, 50.220],
  ["M7", 137.241, 61.020],
  ["M7", 137.241, 71.820],
  ["M7", 137.241, 82.620],
  ["M7", 137.241, 93.420],
  ["M7", 137.241, 104.220],
  ["M7", 137.241, 115.020],
  ["M7", 137.241, 125.820],
  ["M7", 137.241, 136.620],
  ["M7", 137.241, 147.420],
  ["M7", 126.441, 7.020],
  ["M7", 126.441, 17.820],
  ["M7", 126.441, 28.620],
  ["M7", 126.441, 39.420],
  ["M7", 126.441, 50.220],
  ["M7", 126.441, 61.020],
  ["M7", 126.441, 71.820],
  ["M7", 126.441, 82.620],
  ["M7", 126.441, 93.420],
  ["M7", 126.441, 104.220],
  ["M7", 126.441, 115.020],
  ["M7", 126.441, 125.820],
  ["M7", 126.441, 136.620],
  ["M7", 126.441, 147.420],
  ["M7", 115.641, 7.020],
  ["M7", 115.641, 17.820],
  ["M7", 115.641, 28.620],
  ["M7", 115.641, 39.420],
  ["M7", 115.641, 50.220],
  ["M7", 115.641, 61.020],
  ["M7", 115.641, 71.820],
  ["M7", 115.641, 82.620],
  ["M7", 115.641, 93.420],
  ["M7", 115.641, 104.220],
  ["M7", 115.641, 115.020],
  ["M7", 115.641, 125.820],
  ["M7", 115.641, 136.620],
  ["M7", 115.641, 147.420],
  ["M7", 104.841, 7.020],
  ["M7", 104.841, 17.820],
  ["M7", 104.841, 28.620],
  ["M7", 104.841, 39.420],
  ["M7", 104.841, 50.220],
  ["M7", 104.841, 61.020],
  ["M7", 104.841, 71.820],
  ["M7", 104.841, 82.620],
  ["M7", 104.841, 93.420],
  ["M7", 104.841, 104.220],
  ["M7", 104.841, 115.020],
  ["M7", 104.841, 125.820],
  ["M7", 104.841, 136.620],
  ["M7", 104.841, 147.420],
  ["M7", 94.041, 7.020],
  ["M7", 94.041, 17.820],
  ["M7", 94.041, 28.620],
  ["M7", 94.041, 39.420],
  ["M7", 94.041, 50.220],
  ["M7", 94.041, 61.020],
  ["M7", 94.041, 71.820],
  ["M7", 94.041, 82.620],
  ["M7", 94.041, 93.420],
  ["M7", 94.041, 104.220],
  ["M7", 94.041, 115.020],
  ["M7", 94.041, 125.820],
  ["M7", 94.041, 136.620],
  ["M7", 94.041, 147.420],
  ["M7", 83.241, 7.020],
  ["M7", 83.241, 17.820],
  ["M7", 83.241, 28.620],
  ["M7", 83.241, 39.420],
  ["M7", 83.241, 50.220],
  ["M7", 83.241, 61.020],
  ["M7", 83.241, 71.820],
  ["M7", 83.241, 82.620],
  ["M7", 83.241, 93.420],
  ["M7", 83.241, 104.220],
  ["M7", 83.241, 115.020],
  ["M7", 83.241, 125.820],
  ["M7", 83.241, 136.620],
  ["M7", 83.241, 147.420],
  ["M7", 72.441, 7.020],
  ["M7", 72.441, 17.820],
  ["M7", 72.441, 28.620],
  ["M7", 72.441, 39.420],
  ["M7", 72.441, 50.220],
  ["M7", 72.441, 61.020],
  ["M7", 72.441, 71.820],
  ["M7", 72.441, 82.620],
  ["M7", 72.441, 93.420],
  ["M7", 72.441, 104.220],
  ["M7", 72.441, 115.020],
  ["M7", 72.441, 125.820],
  ["M7", 72.441, 136.620],
  ["M7", 72.441, 147.420],
  ["M7", 61.641, 7.020],
  ["M7", 61.641, 17.820],
  ["M7", 61.641, 28.620],
  ["M7", 61.641, 39.420],
  ["M7", 61.641, 50.220],
  ["M7", 61.641, 61.020],
  ["M7", 61.641, 71.820],
  ["M7", 61.641, 82.620],
  ["M7", 61.641, 93.420],
  ["M7", 61.641, 104.220],
  ["M7", 61.641, 115.020],
  ["M7", 61.641, 125.820],
  ["M7", 61.641, 136.620],
  ["M7", 61.641, 147.420],
  ["M7", 50.841, 7.020],
  ["M7", 50.841, 17.820],
  ["M7", 50.841, 28.620],
  ["M7", 50.841, 39.420],
  ["M7", 50.841, 50.220],
  ["M7", 50.841, 61.020],
  ["M7", 50.841, 71.820],
  ["M7", 50.841, 82.620],
  ["M7", 50.841, 93.420],
  ["M7", 50.841, 104.220],
  ["M7", 50.841, 115.020],
  ["M7", 50.841, 125.820],
  ["M7", 50.841, 136.620],
  ["M7", 50.841, 147.420],
  ["M7", 40.041, 7.020],
  ["M7", 40.041, 17.820],
  ["M7", 40.041, 28.620],
  ["M7", 40.041, 39.420],
  ["M7", 40.041, 50.220],
  ["M7", 40.041, 61.020],
  ["M7", 40.041, 71.820],
  ["M7", 40.041, 82.620],
  ["M7", 40.041, 93.420],
  ["M7", 40.041, 104.220],
  ["M7", 40.041, 115.020],
  ["M7", 40.041, 125.820],
  ["M7", 40.041, 136.620],
  ["M7", 40.041, 147.420],
  ["M7", 29.241, 7.020],
  ["M7", 29.241, 17.820],
  ["M7", 29.241, 28.620],
  ["M7", 29.241, 39.420],
  ["M7", 29.241, 50.220],
  ["M7", 29.241, 61.020],
  ["M7", 29.241, 71.820],
  ["M7", 29.241, 82.620],
  ["M7", 29.241, 93.420],
  ["M7", 29.241, 104.220],
  ["M7", 29.241, 115.020],
  ["M7", 29.241, 125.820],
  ["M7", 29.241, 136.620],
  ["M7", 29.241, 147.420],
  ["M7", 18.441, 7.020],
  ["M7", 18.441, 17.820],
  ["M7", 18.441, 28.620],
  ["M7", 18.441, 39.420],
  ["M7", 18.441, 50.220],
  ["M7", 18.441, 61.020],
  ["M7", 18.441, 71.820],
  ["M7", 18.441, 82.620],
  ["M7", 18.441, 93.420],
  ["M7", 18.441, 104.220],
  ["M7", 18.441, 115.020],
  ["M7", 18.441, 125.820],
  ["M7", 18.441, 136.620],
  ["M7", 18.441, 147.420],
  ["M7", 7.641, 7.020],
  ["M7", 7.641, 17.820],
  ["M7", 7.641, 28.620],
  ["M7", 7.641, 39.420],
  ["M7", 7.641, 50.220],
  ["M7", 7.641, 61.020],
  ["M7", 7.641, 71.820],
  ["M7", 7.641, 82.620],
  ["M7", 7.641, 93.420],
  ["M7", 7.641, 104.220],
  ["M7", 7.641, 115.020],
  ["M7", 7.641, 125.820],
  ["M7", 7.641, 136.620],
  ["M7", 7.641, 147.420]
]
