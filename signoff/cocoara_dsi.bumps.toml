# Power bumps of cocoara_dsi, written by flow/pdn.tcl: 16 um pads on M9, 50 um checkerboard
[power]
sources.VDD = [
  ["M9", 16.160, 11.580],
  ["M9", 16.160, 13.580],
  ["M9", 16.160, 15.580],
  ["M9", 16.160, 17.580],
  ["M9", 16.160, 19.580],
  ["M9", 16.160, 21.580],
  ["M9", 16.160, 23.580],
  ["M9", 16.160, 25.580],
  ["M9", 8.160, 11.580],
  ["M9", 8.160, 13.580],
  ["M9", 8.160, 15.580],
  ["M9", 8.160, 17.580],
  ["M9", 8.160, 19.580],
  ["M9", 8.160, 21.580],
  ["M9", 8.160, 23.580],
  ["M9", 8.160, 25.580],
  ["M9", 16.160, 111.580],
  ["M9", 16.160, 113.580],
  ["M9", 16.160, 115.580],
  ["M9", 16.160, 117.580],
  ["M9", 16.160, 119.580],
  ["M9", 16.160, 121.580],
  ["M9", 16.160, 123.580],
  ["M9", 16.160, 125.580],
  ["M9", 8.160, 111.580],
  ["M9", 8.160, 113.580],
  ["M9", 8.160, 115.580],
  ["M9", 8.160, 117.580],
  ["M9", 8.160, 119.580],
  ["M9", 8.160, 121.580],
  ["M9", 8.160, 123.580],
  ["M9", 8.160, 125.580],
  ["M9", 64.160, 61.580],
  ["M9", 64.160, 63.580],
  ["M9", 64.160, 65.580],
  ["M9", 64.160, 67.580],
  ["M9", 64.160, 69.580],
  ["M9", 64.160, 71.580],
  ["M9", 64.160, 73.580],
  ["M9", 64.160, 75.580],
  ["M9", 56.160, 61.580],
  ["M9", 56.160, 63.580],
  ["M9", 56.160, 65.580],
  ["M9", 56.160, 67.580],
  ["M9", 56.160, 69.580],
  ["M9", 56.160, 71.580],
  ["M9", 56.160, 73.580],
  ["M9", 56.160, 75.580],
  ["M9", 112.160, 11.580],
  ["M9", 112.160, 13.580],
  ["M9", 112.160, 15.580],
  ["M9", 112.160, 17.580],
  ["M9", 112.160, 19.580],
  ["M9", 112.160, 21.580],
  ["M9", 112.160, 23.580],
  ["M9", 112.160, 25.580],
  ["M9", 104.160, 11.580],
  ["M9", 104.160, 13.580],
  ["M9", 104.160, 15.580],
  ["M9", 104.160, 17.580],
  ["M9", 104.160, 19.580],
  ["M9", 104.160, 21.580],
  ["M9", 104.160, 23.580],
  ["M9", 104.160, 25.580],
  ["M9", 112.160, 111.580],
  ["M9", 112.160, 113.580],
  ["M9", 112.160, 115.580],
  ["M9", 112.160, 117.580],
  ["M9", 112.160, 119.580],
  ["M9", 112.160, 121.580],
  ["M9", 112.160, 123.580],
  ["M9", 112.160, 125.580],
  ["M9", 104.160, 111.580],
  ["M9", 104.160, 113.580],
  ["M9", 104.160, 115.580],
  ["M9", 104.160, 117.580],
  ["M9", 104.160, 119.580],
  ["M9", 104.160, 121.580],
  ["M9", 104.160, 123.580],
  ["M9", 104.160, 125.580],
  ["M9", 160.160, 61.580],
  ["M9", 160.160, 63.580],
  ["M9", 160.160, 65.580],
  ["M9", 160.160, 67.580],
  ["M9", 160.160, 69.580],
  ["M9", 160.160, 71.580],
  ["M9", 160.160, 73.580],
  ["M9", 160.160, 75.580],
  ["M9", 152.160, 61.580],
  ["M9", 152.160, 63.580],
  ["M9", 152.160, 65.580],
  ["M9", 152.160, 67.580],
  ["M9", 152.160, 69.580],
  ["M9", 152.160, 71.580],
  ["M9", 152.160, 73.580],
  ["M9", 152.160, 75.580],
  ["M9", 216.160, 11.580],
  ["M9", 216.160, 13.580],
  ["M9", 216.160, 15.580],
  ["M9", 216.160, 17.580],
  ["M9", 216.160, 19.580],
  ["M9", 216.160, 21.580],
  ["M9", 216.160, 23.580],
  ["M9", 216.160, 25.580],
  ["M9", 208.160, 11.580],
  ["M9", 208.160, 13.580],
  ["M9", 208.160, 15.580],
  ["M9", 208.160, 17.580],
  ["M9", 208.160, 19.580],
  ["M9", 208.160, 21.580],
  ["M9", 208.160, 23.580],
  ["M9", 208.160, 25.580],
  ["M9", 216.160, 111.580],
  ["M9", 216.160, 113.580],
  ["M9", 216.160, 115.580],
  ["M9", 216.160, 117.580],
  ["M9", 216.160, 119.580],
  ["M9", 216.160, 121.580],
  ["M9", 216.160, 123.580],
  ["M9", 216.160, 125.580],
  ["M9", 208.160, 111.580],
  ["M9", 208.160, 113.580],
  ["M9", 208.160, 115.580],
  ["M9", 208.160, 117.580],
  ["M9", 208.160, 119.580],
  ["M9", 208.160, 121.580],
  ["M9", 208.160, 123.580],
  ["M9", 208.160, 125.580],
  ["M9", 264.160, 61.580],
  ["M9", 264.160, 63.580],
  ["M9", 264.160, 65.580],
  ["M9", 264.160, 67.580],
  ["M9", 264.160, 69.580],
  ["M9", 264.160, 71.580],
  ["M9", 264.160, 73.580],
  ["M9", 264.160, 75.580],
  ["M9", 256.160, 61.580],
  ["M9", 256.160, 63.580],
  ["M9", 256.160, 65.580],
  ["M9", 256.160, 67.580],
  ["M9", 256.160, 69.580],
  ["M9", 256.160, 71.580],
  ["M9", 256.160, 73.580],
  ["M9", 256.160, 75.580],
]
sources.VSS = [
  ["M9", 12.160, 61.580],
  ["M9", 12.160, 63.580],
  ["M9", 12.160, 65.580],
  ["M9", 12.160, 67.580],
  ["M9", 12.160, 69.580],
  ["M9", 12.160, 71.580],
  ["M9", 12.160, 73.580],
  ["M9", 12.160, 75.580],
  ["M9", 4.160, 61.580],
  ["M9", 4.160, 63.580],
  ["M9", 4.160, 65.580],
  ["M9", 4.160, 67.580],
  ["M9", 4.160, 69.580],
  ["M9", 4.160, 71.580],
  ["M9", 4.160, 73.580],
  ["M9", 4.160, 75.580],
  ["M9", 60.160, 11.580],
  ["M9", 60.160, 13.580],
  ["M9", 60.160, 15.580],
  ["M9", 60.160, 17.580],
  ["M9", 60.160, 19.580],
  ["M9", 60.160, 21.580],
  ["M9", 60.160, 23.580],
  ["M9", 60.160, 25.580],
  ["M9", 52.160, 11.580],
  ["M9", 52.160, 13.580],
  ["M9", 52.160, 15.580],
  ["M9", 52.160, 17.580],
  ["M9", 52.160, 19.580],
  ["M9", 52.160, 21.580],
  ["M9", 52.160, 23.580],
  ["M9", 52.160, 25.580],
  ["M9", 60.160, 111.580],
  ["M9", 60.160, 113.580],
  ["M9", 60.160, 115.580],
  ["M9", 60.160, 117.580],
  ["M9", 60.160, 119.580],
  ["M9", 60.160, 121.580],
  ["M9", 60.160, 123.580],
  ["M9", 60.160, 125.580],
  ["M9", 52.160, 111.580],
  ["M9", 52.160, 113.580],
  ["M9", 52.160, 115.580],
  ["M9", 52.160, 117.580],
  ["M9", 52.160, 119.580],
  ["M9", 52.160, 121.580],
  ["M9", 52.160, 123.580],
  ["M9", 52.160, 125.580],
  ["M9", 116.160, 61.580],
  ["M9", 116.160, 63.580],
  ["M9", 116.160, 65.580],
  ["M9", 116.160, 67.580],
  ["M9", 116.160, 69.580],
  ["M9", 116.160, 71.580],
  ["M9", 116.160, 73.580],
  ["M9", 116.160, 75.580],
  ["M9", 108.160, 61.580],
  ["M9", 108.160, 63.580],
  ["M9", 108.160, 65.580],
  ["M9", 108.160, 67.580],
  ["M9", 108.160, 69.580],
  ["M9", 108.160, 71.580],
  ["M9", 108.160, 73.580],
  ["M9", 108.160, 75.580],
  ["M9", 164.160, 11.580],
  ["M9", 164.160, 13.580],
  ["M9", 164.160, 15.580],
  ["M9", 164.160, 17.580],
  ["M9", 164.160, 19.580],
  ["M9", 164.160, 21.580],
  ["M9", 164.160, 23.580],
  ["M9", 164.160, 25.580],
  ["M9", 156.160, 11.580],
  ["M9", 156.160, 13.580],
  ["M9", 156.160, 15.580],
  ["M9", 156.160, 17.580],
  ["M9", 156.160, 19.580],
  ["M9", 156.160, 21.580],
  ["M9", 156.160, 23.580],
  ["M9", 156.160, 25.580],
  ["M9", 164.160, 111.580],
  ["M9", 164.160, 113.580],
  ["M9", 164.160, 115.580],
  ["M9", 164.160, 117.580],
  ["M9", 164.160, 119.580],
  ["M9", 164.160, 121.580],
  ["M9", 164.160, 123.580],
  ["M9", 164.160, 125.580],
  ["M9", 156.160, 111.580],
  ["M9", 156.160, 113.580],
  ["M9", 156.160, 115.580],
  ["M9", 156.160, 117.580],
  ["M9", 156.160, 119.580],
  ["M9", 156.160, 121.580],
  ["M9", 156.160, 123.580],
  ["M9", 156.160, 125.580],
  ["M9", 212.160, 61.580],
  ["M9", 212.160, 63.580],
  ["M9", 212.160, 65.580],
  ["M9", 212.160, 67.580],
  ["M9", 212.160, 69.580],
  ["M9", 212.160, 71.580],
  ["M9", 212.160, 73.580],
  ["M9", 212.160, 75.580],
  ["M9", 204.160, 61.580],
  ["M9", 204.160, 63.580],
  ["M9", 204.160, 65.580],
  ["M9", 204.160, 67.580],
  ["M9", 204.160, 69.580],
  ["M9", 204.160, 71.580],
  ["M9", 204.160, 73.580],
  ["M9", 204.160, 75.580],
  ["M9", 260.160, 11.580],
  ["M9", 260.160, 13.580],
  ["M9", 260.160, 15.580],
  ["M9", 260.160, 17.580],
  ["M9", 260.160, 19.580],
  ["M9", 260.160, 21.580],
  ["M9", 260.160, 23.580],
  ["M9", 260.160, 25.580],
  ["M9", 252.160, 11.580],
  ["M9", 252.160, 13.580],
  ["M9", 252.160, 15.580],
  ["M9", 252.160, 17.580],
  ["M9", 252.160, 19.580],
  ["M9", 252.160, 21.580],
  ["M9", 252.160, 23.580],
  ["M9", 252.160, 25.580],
  ["M9", 260.160, 111.580],
  ["M9", 260.160, 113.580],
  ["M9", 260.160, 115.580],
  ["M9", 260.160, 117.580],
  ["M9", 260.160, 119.580],
  ["M9", 260.160, 121.580],
  ["M9", 260.160, 123.580],
  ["M9", 260.160, 125.580],
  ["M9", 252.160, 111.580],
  ["M9", 252.160, 113.580],
  ["M9", 252.160, 115.580],
  ["M9", 252.160, 117.580],
  ["M9", 252.160, 119.580],
  ["M9", 252.160, 121.580],
  ["M9", 252.160, 123.580],
  ["M9", 252.160, 125.580],
]
