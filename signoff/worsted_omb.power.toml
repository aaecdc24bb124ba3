# IR drop feed points, written by flow/floorplan.py (make floorplan-power); do not edit
# VDD bumps at 25 + 50k um and VSS bumps at 50k um in x and y of the 273.888 x 171.180 um die, each with a
# 16 um pad, fed on the three M9 straps of its net under the pad
[power]
sources.VDD = [
  ["M9", 17.857, 19.0], ["M9", 17.857, 25.0], ["M9", 17.857, 31.0], ["M9", 25.000, 19.0], ["M9", 25.000, 25.0], ["M9", 25.000, 31.0], ["M9", 32.143, 19.0], ["M9", 32.143, 25.0], ["M9", 32.143, 31.0],
  ["M9", 17.857, 69.0], ["M9", 17.857, 75.0], ["M9", 17.857, 81.0], ["M9", 25.000, 69.0], ["M9", 25.000, 75.0], ["M9", 25.000, 81.0], ["M9", 32.143, 69.0], ["M9", 32.143, 75.0], ["M9", 32.143, 81.0],
  ["M9", 17.857, 119.0], ["M9", 17.857, 125.0], ["M9", 17.857, 131.0], ["M9", 25.000, 119.0], ["M9", 25.000, 125.0], ["M9", 25.000, 131.0], ["M9", 32.143, 119.0], ["M9", 32.143, 125.0], ["M9", 32.143, 131.0],
  ["M9", 67.857, 19.0], ["M9", 67.857, 25.0], ["M9", 67.857, 31.0], ["M9", 75.000, 19.0], ["M9", 75.000, 25.0], ["M9", 75.000, 31.0], ["M9", 82.143, 19.0], ["M9", 82.143, 25.0], ["M9", 82.143, 31.0],
  ["M9", 67.857, 69.0], ["M9", 67.857, 75.0], ["M9", 67.857, 81.0], ["M9", 75.000, 69.0], ["M9", 75.000, 75.0], ["M9", 75.000, 81.0], ["M9", 82.143, 69.0], ["M9", 82.143, 75.0], ["M9", 82.143, 81.0],
  ["M9", 67.857, 119.0], ["M9", 67.857, 125.0], ["M9", 67.857, 131.0], ["M9", 75.000, 119.0], ["M9", 75.000, 125.0], ["M9", 75.000, 131.0], ["M9", 82.143, 119.0], ["M9", 82.143, 125.0], ["M9", 82.143, 131.0],
  ["M9", 117.857, 19.0], ["M9", 117.857, 25.0], ["M9", 117.857, 31.0], ["M9", 125.000, 19.0], ["M9", 125.000, 25.0], ["M9", 125.000, 31.0], ["M9", 132.143, 19.0], ["M9", 132.143, 25.0], ["M9", 132.143, 31.0],
  ["M9", 117.857, 69.0], ["M9", 117.857, 75.0], ["M9", 117.857, 81.0], ["M9", 125.000, 69.0], ["M9", 125.000, 75.0], ["M9", 125.000, 81.0], ["M9", 132.143, 69.0], ["M9", 132.143, 75.0], ["M9", 132.143, 81.0],
  ["M9", 117.857, 119.0], ["M9", 117.857, 125.0], ["M9", 117.857, 131.0], ["M9", 125.000, 119.0], ["M9", 125.000, 125.0], ["M9", 125.000, 131.0], ["M9", 132.143, 119.0], ["M9", 132.143, 125.0], ["M9", 132.143, 131.0],
  ["M9", 167.857, 19.0], ["M9", 167.857, 25.0], ["M9", 167.857, 31.0], ["M9", 175.000, 19.0], ["M9", 175.000, 25.0], ["M9", 175.000, 31.0], ["M9", 182.143, 19.0], ["M9", 182.143, 25.0], ["M9", 182.143, 31.0],
  ["M9", 167.857, 69.0], ["M9", 167.857, 75.0], ["M9", 167.857, 81.0], ["M9", 175.000, 69.0], ["M9", 175.000, 75.0], ["M9", 175.000, 81.0], ["M9", 182.143, 69.0], ["M9", 182.143, 75.0], ["M9", 182.143, 81.0],
  ["M9", 167.857, 119.0], ["M9", 167.857, 125.0], ["M9", 167.857, 131.0], ["M9", 175.000, 119.0], ["M9", 175.000, 125.0], ["M9", 175.000, 131.0], ["M9", 182.143, 119.0], ["M9", 182.143, 125.0], ["M9", 182.143, 131.0],
  ["M9", 217.857, 19.0], ["M9", 217.857, 25.0], ["M9", 217.857, 31.0], ["M9", 225.000, 19.0], ["M9", 225.000, 25.0], ["M9", 225.000, 31.0], ["M9", 232.143, 19.0], ["M9", 232.143, 25.0], ["M9", 232.143, 31.0],
  ["M9", 217.857, 69.0], ["M9", 217.857, 75.0], ["M9", 217.857, 81.0], ["M9", 225.000, 69.0], ["M9", 225.000, 75.0], ["M9", 225.000, 81.0], ["M9", 232.143, 69.0], ["M9", 232.143, 75.0], ["M9", 232.143, 81.0],
  ["M9", 217.857, 119.0], ["M9", 217.857, 125.0], ["M9", 217.857, 131.0], ["M9", 225.000, 119.0], ["M9", 225.000, 125.0], ["M9", 225.000, 131.0], ["M9", 232.143, 119.0], ["M9", 232.143, 125.0], ["M9", 232.143, 131.0],
]
sources.VSS = [
  ["M9", 42.857, 44.0], ["M9", 42.857, 50.0], ["M9", 42.857, 56.0], ["M9", 50.000, 44.0], ["M9", 50.000, 50.0], ["M9", 50.000, 56.0], ["M9", 57.143, 44.0], ["M9", 57.143, 50.0], ["M9", 57.143, 56.0],
  ["M9", 42.857, 94.0], ["M9", 42.857, 100.0], ["M9", 42.857, 106.0], ["M9", 50.000, 94.0], ["M9", 50.000, 100.0], ["M9", 50.000, 106.0], ["M9", 57.143, 94.0], ["M9", 57.143, 100.0], ["M9", 57.143, 106.0],
  ["M9", 42.857, 144.0], ["M9", 42.857, 150.0], ["M9", 42.857, 156.0], ["M9", 50.000, 144.0], ["M9", 50.000, 150.0], ["M9", 50.000, 156.0], ["M9", 57.143, 144.0], ["M9", 57.143, 150.0], ["M9", 57.143, 156.0],
  ["M9", 92.857, 44.0], ["M9", 92.857, 50.0], ["M9", 92.857, 56.0], ["M9", 100.000, 44.0], ["M9", 100.000, 50.0], ["M9", 100.000, 56.0], ["M9", 107.143, 44.0], ["M9", 107.143, 50.0], ["M9", 107.143, 56.0],
  ["M9", 92.857, 94.0], ["M9", 92.857, 100.0], ["M9", 92.857, 106.0], ["M9", 100.000, 94.0], ["M9", 100.000, 100.0], ["M9", 100.000, 106.0], ["M9", 107.143, 94.0], ["M9", 107.143, 100.0], ["M9", 107.143, 106.0],
  ["M9", 92.857, 144.0], ["M9", 92.857, 150.0], ["M9", 92.857, 156.0], ["M9", 100.000, 144.0], ["M9", 100.000, 150.0], ["M9", 100.000, 156.0], ["M9", 107.143, 144.0], ["M9", 107.143, 150.0], ["M9", 107.143, 156.0],
  ["M9", 142.857, 44.0], ["M9", 142.857, 50.0], ["M9", 142.857, 56.0], ["M9", 150.000, 44.0], ["M9", 150.000, 50.0], ["M9", 150.000, 56.0], ["M9", 157.143, 44.0], ["M9", 157.143, 50.0], ["M9", 157.143, 56.0],
  ["M9", 142.857, 94.0], ["M9", 142.857, 100.0], ["M9", 142.857, 106.0], ["M9", 150.000, 94.0], ["M9", 150.000, 100.0], ["M9", 150.000, 106.0], ["M9", 157.143, 94.0], ["M9", 157.143, 100.0], ["M9", 157.143, 106.0],
  ["M9", 142.857, 144.0], ["M9", 142.857, 150.0], ["M9", 142.857, 156.0], ["M9", 150.000, 144.0], ["M9", 150.000, 150.0], ["M9", 150.000, 156.0], ["M9", 157.143, 144.0], ["M9", 157.143, 150.0], ["M9", 157.143, 156.0],
  ["M9", 192.857, 44.0], ["M9", 192.857, 50.0], ["M9", 192.857, 56.0], ["M9", 200.000, 44.0], ["M9", 200.000, 50.0], ["M9", 200.000, 56.0], ["M9", 207.143, 44.0], ["M9", 207.143, 50.0], ["M9", 207.143, 56.0],
  ["M9", 192.857, 94.0], ["M9", 192.857, 100.0], ["M9", 192.857, 106.0], ["M9", 200.000, 94.0], ["M9", 200.000, 100.0], ["M9", 200.000, 106.0], ["M9", 207.143, 94.0], ["M9", 207.143, 100.0], ["M9", 207.143, 106.0],
  ["M9", 192.857, 144.0], ["M9", 192.857, 150.0], ["M9", 192.857, 156.0], ["M9", 200.000, 144.0], ["M9", 200.000, 150.0], ["M9", 200.000, 156.0], ["M9", 207.143, 144.0], ["M9", 207.143, 150.0], ["M9", 207.143, 156.0],
  ["M9", 242.857, 44.0], ["M9", 242.857, 50.0], ["M9", 242.857, 56.0], ["M9", 250.000, 44.0], ["M9", 250.000, 50.0], ["M9", 250.000, 56.0], ["M9", 257.143, 44.0], ["M9", 257.143, 50.0], ["M9", 257.143, 56.0],
  ["M9", 242.857, 94.0], ["M9", 242.857, 100.0], ["M9", 242.857, 106.0], ["M9", 250.000, 94.0], ["M9", 250.000, 100.0], ["M9", 250.000, 106.0], ["M9", 257.143, 94.0], ["M9", 257.143, 100.0], ["M9", 257.143, 106.0],
  ["M9", 242.857, 144.0], ["M9", 242.857, 150.0], ["M9", 242.857, 156.0], ["M9", 250.000, 144.0], ["M9", 250.000, 150.0], ["M9", 250.000, 156.0], ["M9", 257.143, 144.0], ["M9", 257.143, 150.0], ["M9", 257.143, 156.0],
]
