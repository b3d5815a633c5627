# Power feed of the turned outline
# Written by scripts/feed_points.py from the layout's M8 straps: a point
# on each strap wherever the chip's M9 straps, every 43.2 um for each
# rail, VSS half a pitch from VDD, would cross it.
[power]
sources.VDD = [
  ["M8", 10.8, 9.36], ["M8", 54, 9.36], ["M8", 97.2, 9.36], ["M8", 140.4, 9.36], ["M8", 183.6, 9.36], ["M8", 226.8, 9.36], ["M8", 270, 9.36],
  ["M8", 10.8, 30.96], ["M8", 54, 30.96], ["M8", 97.2, 30.96], ["M8", 140.4, 30.96], ["M8", 183.6, 30.96], ["M8", 226.8, 30.96], ["M8", 270, 30.96],
  ["M8", 10.8, 52.56], ["M8", 54, 52.56], ["M8", 97.2, 52.56], ["M8", 140.4, 52.56], ["M8", 183.6, 52.56], ["M8", 226.8, 52.56], ["M8", 270, 52.56],
  ["M8", 10.8, 74.16], ["M8", 54, 74.16], ["M8", 97.2, 74.16], ["M8", 140.4, 74.16], ["M8", 183.6, 74.16], ["M8", 226.8, 74.16], ["M8", 270, 74.16],
  ["M8", 10.8, 95.76], ["M8", 54, 95.76], ["M8", 97.2, 95.76], ["M8", 140.4, 95.76], ["M8", 183.6, 95.76], ["M8", 226.8, 95.76], ["M8", 270, 95.76],
  ["M8", 10.8, 117.36], ["M8", 54, 117.36], ["M8", 97.2, 117.36], ["M8", 140.4, 117.36], ["M8", 183.6, 117.36], ["M8", 226.8, 117.36], ["M8", 270, 117.36],
  ["M8", 10.8, 138.96], ["M8", 54, 138.96], ["M8", 97.2, 138.96], ["M8", 140.4, 138.96], ["M8", 183.6, 138.96], ["M8", 226.8, 138.96], ["M8", 270, 138.96],
]
sources.VSS = [
  ["M8", 32.4, 6.16], ["M8", 75.6, 6.16], ["M8", 118.8, 6.16], ["M8", 162, 6.16], ["M8", 205.2, 6.16], ["M8", 248.4, 6.16],
  ["M8", 32.4, 27.76], ["M8", 75.6, 27.76], ["M8", 118.8, 27.76], ["M8", 162, 27.76], ["M8", 205.2, 27.76], ["M8", 248.4, 27.76],
  ["M8", 32.4, 49.36], ["M8", 75.6, 49.36], ["M8", 118.8, 49.36], ["M8", 162, 49.36], ["M8", 205.2, 49.36], ["M8", 248.4, 49.36],
  ["M8", 32.4, 70.96], ["M8", 75.6, 70.96], ["M8", 118.8, 70.96], ["M8", 162, 70.96], ["M8", 205.2, 70.96], ["M8", 248.4, 70.96],
  ["M8", 32.4, 92.56], ["M8", 75.6, 92.56], ["M8", 118.8, 92.56], ["M8", 162, 92.56], ["M8", 205.2, 92.56], ["M8", 248.4, 92.56],
  ["M8", 32.4, 114.16], ["M8", 75.6, 114.16], ["M8", 118.8, 114.16], ["M8", 162, 114.16], ["M8", 205.2, 114.16], ["M8", 248.4, 114.16],
  ["M8", 32.4, 135.76], ["M8", 75.6, 135.76], ["M8", 118.8, 135.76], ["M8", 162, 135.76], ["M8", 205.2, 135.76], ["M8", 248.4, 135.76],
]
