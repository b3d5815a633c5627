# Power feed of the 800 MHz outline, which the four 800 MHz revisions and the 900 MHz grade share
# Written by scripts/feed_points.py from the layout's M8 straps: a point
# on each strap wherever the chip's M9 straps, every 43.2 um for each
# rail, VSS half a pitch from VDD, would cross it.
[power]
sources.VDD = [
  ["M8", 10.8, 9.36], ["M8", 54, 9.36], ["M8", 97.2, 9.36],
  ["M8", 10.8, 30.96], ["M8", 54, 30.96], ["M8", 97.2, 30.96],
  ["M8", 10.8, 52.56], ["M8", 54, 52.56], ["M8", 97.2, 52.56],
  ["M8", 10.8, 74.16], ["M8", 54, 74.16], ["M8", 97.2, 74.16],
  ["M8", 10.8, 95.76], ["M8", 54, 95.76], ["M8", 97.2, 95.76],
  ["M8", 10.8, 117.36], ["M8", 54, 117.36], ["M8", 97.2, 117.36],
  ["M8", 10.8, 138.96], ["M8", 54, 138.96], ["M8", 97.2, 138.96],
  ["M8", 10.8, 160.56], ["M8", 54, 160.56], ["M8", 97.2, 160.56],
  ["M8", 10.8, 182.16], ["M8", 54, 182.16], ["M8", 97.2, 182.16],
  ["M8", 10.8, 203.76], ["M8", 54, 203.76], ["M8", 97.2, 203.76],
  ["M8", 10.8, 225.36], ["M8", 54, 225.36], ["M8", 97.2, 225.36],
  ["M8", 10.8, 246.96], ["M8", 54, 246.96], ["M8", 97.2, 246.96],
  ["M8", 10.8, 268.56], ["M8", 54, 268.56], ["M8", 97.2, 268.56],
]
sources.VSS = [
  ["M8", 32.4, 6.16], ["M8", 75.6, 6.16], ["M8", 118.8, 6.16],
  ["M8", 32.4, 27.76], ["M8", 75.6, 27.76], ["M8", 118.8, 27.76],
  ["M8", 32.4, 49.36], ["M8", 75.6, 49.36], ["M8", 118.8, 49.36],
  ["M8", 32.4, 70.96], ["M8", 75.6, 70.96], ["M8", 118.8, 70.96],
  ["M8", 32.4, 92.56], ["M8", 75.6, 92.56], ["M8", 118.8, 92.56],
  ["M8", 32.4, 114.16], ["M8", 75.6, 114.16], ["M8", 118.8, 114.16],
  ["M8", 32.4, 135.76], ["M8", 75.6, 135.76], ["M8", 118.8, 135.76],
  ["M8", 32.4, 157.36], ["M8", 75.6, 157.36], ["M8", 118.8, 157.36],
  ["M8", 32.4, 178.96], ["M8", 75.6, 178.96], ["M8", 118.8, 178.96],
  ["M8", 32.4, 200.56], ["M8", 75.6, 200.56], ["M8", 118.8, 200.56],
  ["M8", 32.4, 222.16], ["M8", 75.6, 222.16], ["M8", 118.8, 222.16],
  ["M8", 32.4, 243.76], ["M8", 75.6, 243.76], ["M8", 118.8, 243.76],
  ["M8", 32.4, 265.36], ["M8", 75.6, 265.36], ["M8", 118.8, 265.36],
]
