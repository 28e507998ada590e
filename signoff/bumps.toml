# Supply bumps on the M9 straps, for the static IR drop check.
# Written by scripts/bump_sources.py; edit that script, not this file.

[power]
# VDD: 48 bumps
sources.VDD = [
  ["M9", 10.36, 13.47],
  ["M9", 10.36, 17.47],
  ["M9", 10.36, 21.47],
  ["M9", 10.36, 25.47],
  ["M9", 10.36, 29.47],
  ["M9", 10.36, 63.47],
  ["M9", 10.36, 67.47],
  ["M9", 10.36, 71.47],
  ["M9", 10.36, 75.47],
  ["M9", 10.36, 79.47],
  ["M9", 10.36, 113.47],
  ["M9", 10.36, 117.47],
  ["M9", 10.36, 121.47],
  ["M9", 10.36, 125.47],
  ["M9", 10.36, 129.47],
  ["M9", 10.36, 163.47],
  ["M9", 10.36, 167.47],
  ["M9", 10.36, 171.47],
  ["M9", 10.36, 175.47],
  ["M9", 10.36, 179.47],
  ["M9", 10.36, 213.47],
  ["M9", 10.36, 217.47],
  ["M9", 10.36, 221.47],
  ["M9", 10.36, 225.47],
  ["M9", 10.36, 229.47],
  ["M9", 10.36, 263.48],
  ["M9", 10.36, 267.48],
  ["M9", 10.36, 271.48],
  ["M9", 10.36, 275.48],
  ["M9", 10.36, 279.48],
  ["M9", 60.36, 13.47],
  ["M9", 60.36, 17.47],
  ["M9", 60.36, 21.47],
  ["M9", 60.36, 25.47],
  ["M9", 60.36, 29.47],
  ["M9", 60.36, 63.47],
  ["M9", 60.36, 67.47],
  ["M9", 60.36, 71.47],
  ["M9", 60.36, 75.47],
  ["M9", 60.36, 79.47],
  ["M9", 60.36, 113.47],
  ["M9", 60.36, 117.47],
  ["M9", 60.36, 121.47],
  ["M9", 60.36, 125.47],
  ["M9", 60.36, 129.47],
  ["M9", 60.36, 163.47],
  ["M9", 60.36, 167.47],
  ["M9", 60.36, 171.47],
  ["M9", 60.36, 175.47],
  ["M9", 60.36, 179.47],
  ["M9", 60.36, 213.47],
  ["M9", 60.36, 217.47],
  ["M9", 60.36, 221.47],
  ["M9", 60.36, 225.47],
  ["M9", 60.36, 229.47],
  ["M9", 60.36, 263.48],
  ["M9", 60.36, 267.48],
  ["M9", 60.36, 271.48],
  ["M9", 60.36, 275.48],
  ["M9", 60.36, 279.48],
  ["M9", 110.36, 13.47],
  ["M9", 110.36, 17.47],
  ["M9", 110.36, 21.47],
  ["M9", 110.36, 25.47],
  ["M9", 110.36, 29.47],
  ["M9", 110.36, 63.47],
  ["M9", 110.36, 67.47],
  ["M9", 110.36, 71.47],
  ["M9", 110.36, 75.47],
  ["M9", 110.36, 79.47],
  ["M9", 110.36, 113.47],
  ["M9", 110.36, 117.47],
  ["M9", 110.36, 121.47],
  ["M9", 110.36, 125.47],
  ["M9", 110.36, 129.47],
  ["M9", 110.36, 163.47],
  ["M9", 110.36, 167.47],
  ["M9", 110.36, 171.47],
  ["M9", 110.36, 175.47],
  ["M9", 110.36, 179.47],
  ["M9", 110.36, 213.47],
  ["M9", 110.36, 217.47],
  ["M9", 110.36, 221.47],
  ["M9", 110.36, 225.47],
  ["M9", 110.36, 229.47],
  ["M9", 110.36, 263.48],
  ["M9", 110.36, 267.48],
  ["M9", 110.36, 271.48],
  ["M9", 110.36, 275.48],
  ["M9", 110.36, 279.48],
  ["M9", 160.36, 13.47],
  ["M9", 160.36, 17.47],
  ["M9", 160.36, 21.47],
  ["M9", 160.36, 25.47],
  ["M9", 160.36, 29.47],
  ["M9", 160.36, 63.47],
  ["M9", 160.36, 67.47],
  ["M9", 160.36, 71.47],
  ["M9", 160.36, 75.47],
  ["M9", 160.36, 79.47],
  ["M9", 160.36, 113.47],
  ["M9", 160.36, 117.47],
  ["M9", 160.36, 121.47],
  ["M9", 160.36, 125.47],
  ["M9", 160.36, 129.47],
  ["M9", 160.36, 163.47],
  ["M9", 160.36, 167.47],
  ["M9", 160.36, 171.47],
  ["M9", 160.36, 175.47],
  ["M9", 160.36, 179.47],
  ["M9", 160.36, 213.47],
  ["M9", 160.36, 217.47],
  ["M9", 160.36, 221.47],
  ["M9", 160.36, 225.47],
  ["M9", 160.36, 229.47],
  ["M9", 160.36, 263.48],
  ["M9", 160.36, 267.48],
  ["M9", 160.36, 271.48],
  ["M9", 160.36, 275.48],
  ["M9", 160.36, 279.48],
  ["M9", 210.36, 13.47],
  ["M9", 210.36, 17.47],
  ["M9", 210.36, 21.47],
  ["M9", 210.36, 25.47],
  ["M9", 210.36, 29.47],
  ["M9", 210.36, 63.47],
  ["M9", 210.36, 67.47],
  ["M9", 210.36, 71.47],
  ["M9", 210.36, 75.47],
  ["M9", 210.36, 79.47],
  ["M9", 210.36, 113.47],
  ["M9", 210.36, 117.47],
  ["M9", 210.36, 121.47],
  ["M9", 210.36, 125.47],
  ["M9", 210.36, 129.47],
  ["M9", 210.36, 163.47],
  ["M9", 210.36, 167.47],
  ["M9", 210.36, 171.47],
  ["M9", 210.36, 175.47],
  ["M9", 210.36, 179.47],
  ["M9", 210.36, 213.47],
  ["M9", 210.36, 217.47],
  ["M9", 210.36, 221.47],
  ["M9", 210.36, 225.47],
  ["M9", 210.36, 229.47],
  ["M9", 210.36, 263.48],
  ["M9", 210.36, 267.48],
  ["M9", 210.36, 271.48],
  ["M9", 210.36, 275.48],
  ["M9", 210.36, 279.48],
  ["M9", 260.36, 13.47],
  ["M9", 260.36, 17.47],
  ["M9", 260.36, 21.47],
  ["M9", 260.36, 25.47],
  ["M9", 260.36, 29.47],
  ["M9", 260.36, 63.47],
  ["M9", 260.36, 67.47],
  ["M9", 260.36, 71.47],
  ["M9", 260.36, 75.47],
  ["M9", 260.36, 79.47],
  ["M9", 260.36, 113.47],
  ["M9", 260.36, 117.47],
  ["M9", 260.36, 121.47],
  ["M9", 260.36, 125.47],
  ["M9", 260.36, 129.47],
  ["M9", 260.36, 163.47],
  ["M9", 260.36, 167.47],
  ["M9", 260.36, 171.47],
  ["M9", 260.36, 175.47],
  ["M9", 260.36, 179.47],
  ["M9", 260.36, 213.47],
  ["M9", 260.36, 217.47],
  ["M9", 260.36, 221.47],
  ["M9", 260.36, 225.47],
  ["M9", 260.36, 229.47],
  ["M9", 260.36, 263.48],
  ["M9", 260.36, 267.48],
  ["M9", 260.36, 271.48],
  ["M9", 260.36, 275.48],
  ["M9", 260.36, 279.48],
  ["M9", 310.36, 13.47],
  ["M9", 310.36, 17.47],
  ["M9", 310.36, 21.47],
  ["M9", 310.36, 25.47],
  ["M9", 310.36, 29.47],
  ["M9", 310.36, 63.47],
  ["M9", 310.36, 67.47],
  ["M9", 310.36, 71.47],
  ["M9", 310.36, 75.47],
  ["M9", 310.36, 79.47],
  ["M9", 310.36, 113.47],
  ["M9", 310.36, 117.47],
  ["M9", 310.36, 121.47],
  ["M9", 310.36, 125.47],
  ["M9", 310.36, 129.47],
  ["M9", 310.36, 163.47],
  ["M9", 310.36, 167.47],
  ["M9", 310.36, 171.47],
  ["M9", 310.36, 175.47],
  ["M9", 310.36, 179.47],
  ["M9", 310.36, 213.47],
  ["M9", 310.36, 217.47],
  ["M9", 310.36, 221.47],
  ["M9", 310.36, 225.47],
  ["M9", 310.36, 229.47],
  ["M9", 310.36, 263.48],
  ["M9", 310.36, 267.48],
  ["M9", 310.36, 271.48],
  ["M9", 310.36, 275.48],
  ["M9", 310.36, 279.48],
  ["M9", 360.36, 13.47],
  ["M9", 360.36, 17.47],
  ["M9", 360.36, 21.47],
  ["M9", 360.36, 25.47],
  ["M9", 360.36, 29.47],
  ["M9", 360.36, 63.47],
  ["M9", 360.36, 67.47],
  ["M9", 360.36, 71.47],
  ["M9", 360.36, 75.47],
  ["M9", 360.36, 79.47],
  ["M9", 360.36, 113.47],
  ["M9", 360.36, 117.47],
  ["M9", 360.36, 121.47],
  ["M9", 360.36, 125.47],
  ["M9", 360.36, 129.47],
  ["M9", 360.36, 163.47],
  ["M9", 360.36, 167.47],
  ["M9", 360.36, 171.47],
  ["M9", 360.36, 175.47],
  ["M9", 360.36, 179.47],
  ["M9", 360.36, 213.47],
  ["M9", 360.36, 217.47],
  ["M9", 360.36, 221.47],
  ["M9", 360.36, 225.47],
  ["M9", 360.36, 229.47],
  ["M9", 360.36, 263.48],
  ["M9", 360.36, 267.48],
  ["M9", 360.36, 271.48],
  ["M9", 360.36, 275.48],
  ["M9", 360.36, 279.48],
]
# VSS: 35 bumps
sources.VSS = [
  ["M9", 32.16, 38.47],
  ["M9", 32.16, 42.47],
  ["M9", 32.16, 46.47],
  ["M9", 32.16, 50.47],
  ["M9", 32.16, 54.47],
  ["M9", 32.16, 88.47],
  ["M9", 32.16, 92.47],
  ["M9", 32.16, 96.47],
  ["M9", 32.16, 100.47],
  ["M9", 32.16, 104.47],
  ["M9", 32.16, 138.47],
  ["M9", 32.16, 142.47],
  ["M9", 32.16, 146.47],
  ["M9", 32.16, 150.47],
  ["M9", 32.16, 154.47],
  ["M9", 32.16, 188.47],
  ["M9", 32.16, 192.47],
  ["M9", 32.16, 196.47],
  ["M9", 32.16, 200.47],
  ["M9", 32.16, 204.47],
  ["M9", 32.16, 238.47],
  ["M9", 32.16, 242.47],
  ["M9", 32.16, 246.47],
  ["M9", 32.16, 250.47],
  ["M9", 32.16, 254.47],
  ["M9", 82.16, 38.47],
  ["M9", 82.16, 42.47],
  ["M9", 82.16, 46.47],
  ["M9", 82.16, 50.47],
  ["M9", 82.16, 54.47],
  ["M9", 82.16, 88.47],
  ["M9", 82.16, 92.47],
  ["M9", 82.16, 96.47],
  ["M9", 82.16, 100.47],
  ["M9", 82.16, 104.47],
  ["M9", 82.16, 138.47],
  ["M9", 82.16, 142.47],
  ["M9", 82.16, 146.47],
  ["M9", 82.16, 150.47],
  ["M9", 82.16, 154.47],
  ["M9", 82.16, 188.47],
  ["M9", 82.16, 192.47],
  ["M9", 82.16, 196.47],
  ["M9", 82.16, 200.47],
  ["M9", 82.16, 204.47],
  ["M9", 82.16, 238.47],
  ["M9", 82.16, 242.47],
  ["M9", 82.16, 246.47],
  ["M9", 82.16, 250.47],
  ["M9", 82.16, 254.47],
  ["M9", 132.16, 38.47],
  ["M9", 132.16, 42.47],
  ["M9", 132.16, 46.47],
  ["M9", 132.16, 50.47],
  ["M9", 132.16, 54.47],
  ["M9", 132.16, 88.47],
  ["M9", 132.16, 92.47],
  ["M9", 132.16, 96.47],
  ["M9", 132.16, 100.47],
  ["M9", 132.16, 104.47],
  ["M9", 132.16, 138.47],
  ["M9", 132.16, 142.47],
  ["M9", 132.16, 146.47],
  ["M9", 132.16, 150.47],
  ["M9", 132.16, 154.47],
  ["M9", 132.16, 188.47],
  ["M9", 132.16, 192.47],
  ["M9", 132.16, 196.47],
  ["M9", 132.16, 200.47],
  ["M9", 132.16, 204.47],
  ["M9", 132.16, 238.47],
  ["M9", 132.16, 242.47],
  ["M9", 132.16, 246.47],
  ["M9", 132.16, 250.47],
  ["M9", 132.16, 254.47],
  ["M9", 182.16, 38.47],
  ["M9", 182.16, 42.47],
  ["M9", 182.16, 46.47],
  ["M9", 182.16, 50.47],
  ["M9", 182.16, 54.47],
  ["M9", 182.16, 88.47],
  ["M9", 182.16, 92.47],
  ["M9", 182.16, 96.47],
  ["M9", 182.16, 100.47],
  ["M9", 182.16, 104.47],
  ["M9", 182.16, 138.47],
  ["M9", 182.16, 142.47],
  ["M9", 182.16, 146.47],
  ["M9", 182.16, 150.47],
  ["M9", 182.16, 154.47],
  ["M9", 182.16, 188.47],
  ["M9", 182.16, 192.47],
  ["M9", 182.16, 196.47],
  ["M9", 182.16, 200.47],
  ["M9", 182.16, 204.47],
  ["M9", 182.16, 238.47],
  ["M9", 182.16, 242.47],
  ["M9", 182.16, 246.47],
  ["M9", 182.16, 250.47],
  ["M9", 182.16, 254.47],
  ["M9", 232.16, 38.47],
  ["M9", 232.16, 42.47],
  ["M9", 232.16, 46.47],
  ["M9", 232.16, 50.47],
  ["M9", 232.16, 54.47],
  ["M9", 232.16, 88.47],
  ["M9", 232.16, 92.47],
  ["M9", 232.16, 96.47],
  ["M9", 232.16, 100.47],
  ["M9", 232.16, 104.47],
  ["M9", 232.16, 138.47],
  ["M9", 232.16, 142.47],
  ["M9", 232.16, 146.47],
  ["M9", 232.16, 150.47],
  ["M9", 232.16, 154.47],
  ["M9", 232.16, 188.47],
  ["M9", 232.16, 192.47],
  ["M9", 232.16, 196.47],
  ["M9", 232.16, 200.47],
  ["M9", 232.16, 204.47],
  ["M9", 232.16, 238.47],
  ["M9", 232.16, 242.47],
  ["M9", 232.16, 246.47],
  ["M9", 232.16, 250.47],
  ["M9", 232.16, 254.47],
  ["M9", 282.16, 38.47],
  ["M9", 282.16, 42.47],
  ["M9", 282.16, 46.47],
  ["M9", 282.16, 50.47],
  ["M9", 282.16, 54.47],
  ["M9", 282.16, 88.47],
  ["M9", 282.16, 92.47],
  ["M9", 282.16, 96.47],
  ["M9", 282.16, 100.47],
  ["M9", 282.16, 104.47],
  ["M9", 282.16, 138.47],
  ["M9", 282.16, 142.47],
  ["M9", 282.16, 146.47],
  ["M9", 282.16, 150.47],
  ["M9", 282.16, 154.47],
  ["M9", 282.16, 188.47],
  ["M9", 282.16, 192.47],
  ["M9", 282.16, 196.47],
  ["M9", 282.16, 200.47],
  ["M9", 282.16, 204.47],
  ["M9", 282.16, 238.47],
  ["M9", 282.16, 242.47],
  ["M9", 282.16, 246.47],
  ["M9", 282.16, 250.47],
  ["M9", 282.16, 254.47],
  ["M9", 332.16, 38.47],
  ["M9", 332.16, 42.47],
  ["M9", 332.16, 46.47],
  ["M9", 332.16, 50.47],
  ["M9", 332.16, 54.47],
  ["M9", 332.16, 88.47],
  ["M9", 332.16, 92.47],
  ["M9", 332.16, 96.47],
  ["M9", 332.16, 100.47],
  ["M9", 332.16, 104.47],
  ["M9", 332.16, 138.47],
  ["M9", 332.16, 142.47],
  ["M9", 332.16, 146.47],
  ["M9", 332.16, 150.47],
  ["M9", 332.16, 154.47],
  ["M9", 332.16, 188.47],
  ["M9", 332.16, 192.47],
  ["M9", 332.16, 196.47],
  ["M9", 332.16, 200.47],
  ["M9", 332.16, 204.47],
  ["M9", 332.16, 238.47],
  ["M9", 332.16, 242.47],
  ["M9", 332.16, 246.47],
  ["M9", 332.16, 250.47],
  ["M9", 332.16, 254.47],
]
