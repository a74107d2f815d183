# Compact die supply feed points

# Feed the grid at bumps of release 1.1's flip-chip pitch (31.2 um across and 34.4 um along), 5 by 7 centred on
# the compact die, with VDD and VSS alternating as on a checkerboard (18 VDD and 17 VSS bumps, VDD in the
# south-west corner). Each bump lands as a 16 um pad on the M9 straps below it, which are the block's supply pins,
# and feeds every strap of its net under the pad at points 2 um apart. Both speed grades of the die keep them.
# The list is written by scripts/bump_sources.py --columns 5 --rows 7 from the derivative's floorplan DEF, whose
# M9 straps are those of its final layout.
[power]
sources.VDD = [
  ["M9", 22.252, 12.220], ["M9", 22.252, 14.220], ["M9", 22.252, 16.220], ["M9", 22.252, 18.220], ["M9", 22.252, 20.220], ["M9", 22.252, 22.220],
  ["M9", 22.252, 24.220], ["M9", 22.252, 26.220], ["M9", 16.852, 12.220], ["M9", 16.852, 14.220], ["M9", 16.852, 16.220], ["M9", 16.852, 18.220],
  ["M9", 16.852, 20.220], ["M9", 16.852, 22.220], ["M9", 16.852, 24.220], ["M9", 16.852, 26.220], ["M9", 11.452, 12.220], ["M9", 11.452, 14.220],
  ["M9", 11.452, 16.220], ["M9", 11.452, 18.220], ["M9", 11.452, 20.220], ["M9", 11.452, 22.220], ["M9", 11.452, 24.220], ["M9", 11.452, 26.220],
  ["M9", 81.652, 12.220], ["M9", 81.652, 14.220], ["M9", 81.652, 16.220], ["M9", 81.652, 18.220], ["M9", 81.652, 20.220], ["M9", 81.652, 22.220],
  ["M9", 81.652, 24.220], ["M9", 81.652, 26.220], ["M9", 76.252, 12.220], ["M9", 76.252, 14.220], ["M9", 76.252, 16.220], ["M9", 76.252, 18.220],
  ["M9", 76.252, 20.220], ["M9", 76.252, 22.220], ["M9", 76.252, 24.220], ["M9", 76.252, 26.220], ["M9", 70.852, 12.220], ["M9", 70.852, 14.220],
  ["M9", 70.852, 16.220], ["M9", 70.852, 18.220], ["M9", 70.852, 20.220], ["M9", 70.852, 22.220], ["M9", 70.852, 24.220], ["M9", 70.852, 26.220],
  ["M9", 146.452, 12.220], ["M9", 146.452, 14.220], ["M9", 146.452, 16.220], ["M9", 146.452, 18.220], ["M9", 146.452, 20.220], ["M9", 146.452, 22.220],
  ["M9", 146.452, 24.220], ["M9", 146.452, 26.220], ["M9", 141.052, 12.220], ["M9", 141.052, 14.220], ["M9", 141.052, 16.220], ["M9", 141.052, 18.220],
  ["M9", 141.052, 20.220], ["M9", 141.052, 22.220], ["M9", 141.052, 24.220], ["M9", 141.052, 26.220], ["M9", 135.652, 12.220], ["M9", 135.652, 14.220],
  ["M9", 135.652, 16.220], ["M9", 135.652, 18.220], ["M9", 135.652, 20.220], ["M9", 135.652, 22.220], ["M9", 135.652, 24.220], ["M9", 135.652, 26.220],
  ["M9", 49.252, 46.620], ["M9", 49.252, 48.620], ["M9", 49.252, 50.620], ["M9", 49.252, 52.620], ["M9", 49.252, 54.620], ["M9", 49.252, 56.620],
  ["M9", 49.252, 58.620], ["M9", 49.252, 60.620], ["M9", 43.852, 46.620], ["M9", 43.852, 48.620], ["M9", 43.852, 50.620], ["M9", 43.852, 52.620],
  ["M9", 43.852, 54.620], ["M9", 43.852, 56.620], ["M9", 43.852, 58.620], ["M9", 43.852, 60.620], ["M9", 38.452, 46.620], ["M9", 38.452, 48.620],
  ["M9", 38.452, 50.620], ["M9", 38.452, 52.620], ["M9", 38.452, 54.620], ["M9", 38.452, 56.620], ["M9", 38.452, 58.620], ["M9", 38.452, 60.620],
  ["M9", 114.052, 46.620], ["M9", 114.052, 48.620], ["M9", 114.052, 50.620], ["M9", 114.052, 52.620], ["M9", 114.052, 54.620], ["M9", 114.052, 56.620],
  ["M9", 114.052, 58.620], ["M9", 114.052, 60.620], ["M9", 108.652, 46.620], ["M9", 108.652, 48.620], ["M9", 108.652, 50.620], ["M9", 108.652, 52.620],
  ["M9", 108.652, 54.620], ["M9", 108.652, 56.620], ["M9", 108.652, 58.620], ["M9", 108.652, 60.620], ["M9", 103.252, 46.620], ["M9", 103.252, 48.620],
  ["M9", 103.252, 50.620], ["M9", 103.252, 52.620], ["M9", 103.252, 54.620], ["M9", 103.252, 56.620], ["M9", 103.252, 58.620], ["M9", 103.252, 60.620],
  ["M9", 22.252, 81.020], ["M9", 22.252, 83.020], ["M9", 22.252, 85.020], ["M9", 22.252, 87.020], ["M9", 22.252, 89.020], ["M9", 22.252, 91.020],
  ["M9", 22.252, 93.020], ["M9", 22.252, 95.020], ["M9", 16.852, 81.020], ["M9", 16.852, 83.020], ["M9", 16.852, 85.020], ["M9", 16.852, 87.020],
  ["M9", 16.852, 89.020], ["M9", 16.852, 91.020], ["M9", 16.852, 93.020], ["M9", 16.852, 95.020], ["M9", 11.452, 81.020], ["M9", 11.452, 83.020],
  ["M9", 11.452, 85.020], ["M9", 11.452, 87.020], ["M9", 11.452, 89.020], ["M9", 11.452, 91.020], ["M9", 11.452, 93.020], ["M9", 11.452, 95.020],
  ["M9", 81.652, 81.020], ["M9", 81.652, 83.020], ["M9", 81.652, 85.020], ["M9", 81.652, 87.020], ["M9", 81.652, 89.020], ["M9", 81.652, 91.020],
  ["M9", 81.652, 93.020], ["M9", 81.652, 95.020], ["M9", 76.252, 81.020], ["M9", 76.252, 83.020], ["M9", 76.252, 85.020], ["M9", 76.252, 87.020],
  ["M9", 76.252, 89.020], ["M9", 76.252, 91.020], ["M9", 76.252, 93.020], ["M9", 76.252, 95.020], ["M9", 70.852, 81.020], ["M9", 70.852, 83.020],
  ["M9", 70.852, 85.020], ["M9", 70.852, 87.020], ["M9", 70.852, 89.020], ["M9", 70.852, 91.020], ["M9", 70.852, 93.020], ["M9", 70.852, 95.020],
  ["M9", 146.452, 81.020], ["M9", 146.452, 83.020], ["M9", 146.452, 85.020], ["M9", 146.452, 87.020], ["M9", 146.452, 89.020], ["M9", 146.452, 91.020],
  ["M9", 146.452, 93.020], ["M9", 146.452, 95.020], ["M9", 141.052, 81.020], ["M9", 141.052, 83.020], ["M9", 141.052, 85.020], ["M9", 141.052, 87.020],
  ["M9", 141.052, 89.020], ["M9", 141.052, 91.020], ["M9", 141.052, 93.020], ["M9", 141.052, 95.020], ["M9", 135.652, 81.020], ["M9", 135.652, 83.020],
  ["M9", 135.652, 85.020], ["M9", 135.652, 87.020], ["M9", 135.652, 89.020], ["M9", 135.652, 91.020], ["M9", 135.652, 93.020], ["M9", 135.652, 95.020],
  ["M9", 49.252, 115.420], ["M9", 49.252, 117.420], ["M9", 49.252, 119.420], ["M9", 49.252, 121.420], ["M9", 49.252, 123.420], ["M9", 49.252, 125.420],
  ["M9", 49.252, 127.420], ["M9", 49.252, 129.420], ["M9", 43.852, 115.420], ["M9", 43.852, 117.420], ["M9", 43.852, 119.420], ["M9", 43.852, 121.420],
  ["M9", 43.852, 123.420], ["M9", 43.852, 125.420], ["M9", 43.852, 127.420], ["M9", 43.852, 129.420], ["M9", 38.452, 115.420], ["M9", 38.452, 117.420],
  ["M9", 38.452, 119.420], ["M9", 38.452, 121.420], ["M9", 38.452, 123.420], ["M9", 38.452, 125.420], ["M9", 38.452, 127.420], ["M9", 38.452, 129.420],
  ["M9", 114.052, 115.420], ["M9", 114.052, 117.420], ["M9", 114.052, 119.420], ["M9", 114.052, 121.420], ["M9", 114.052, 123.420], ["M9", 114.052, 125.420],
  ["M9", 114.052, 127.420], ["M9", 114.052, 129.420], ["M9", 108.652, 115.420], ["M9", 108.652, 117.420], ["M9", 108.652, 119.420], ["M9", 108.652, 121.420],
  ["M9", 108.652, 123.420], ["M9", 108.652, 125.420], ["M9", 108.652, 127.420], ["M9", 108.652, 129.420], ["M9", 103.252, 115.420], ["M9", 103.252, 117.420],
  ["M9", 103.252, 119.420], ["M9", 103.252, 121.420], ["M9", 103.252, 123.420], ["M9", 103.252, 125.420], ["M9", 103.252, 127.420], ["M9", 103.252, 129.420],
  ["M9", 22.252, 149.820], ["M9", 22.252, 151.820], ["M9", 22.252, 153.820], ["M9", 22.252, 155.820], ["M9", 22.252, 157.820], ["M9", 22.252, 159.820],
  ["M9", 22.252, 161.820], ["M9", 22.252, 163.820], ["M9", 16.852, 149.820], ["M9", 16.852, 151.820], ["M9", 16.852, 153.820], ["M9", 16.852, 155.820],
  ["M9", 16.852, 157.820], ["M9", 16.852, 159.820], ["M9", 16.852, 161.820], ["M9", 16.852, 163.820], ["M9", 11.452, 149.820], ["M9", 11.452, 151.820],
  ["M9", 11.452, 153.820], ["M9", 11.452, 155.820], ["M9", 11.452, 157.820], ["M9", 11.452, 159.820], ["M9", 11.452, 161.820], ["M9", 11.452, 163.820],
  ["M9", 81.652, 149.820], ["M9", 81.652, 151.820], ["M9", 81.652, 153.820], ["M9", 81.652, 155.820], ["M9", 81.652, 157.820], ["M9", 81.652, 159.820],
  ["M9", 81.652, 161.820], ["M9", 81.652, 163.820], ["M9", 76.252, 149.820], ["M9", 76.252, 151.820], ["M9", 76.252, 153.820], ["M9", 76.252, 155.820],
  ["M9", 76.252, 157.820], ["M9", 76.252, 159.820], ["M9", 76.252, 161.820], ["M9", 76.252, 163.820], ["M9", 70.852, 149.820], ["M9", 70.852, 151.820],
  ["M9", 70.852, 153.820], ["M9", 70.852, 155.820], ["M9", 70.852, 157.820], ["M9", 70.852, 159.820], ["M9", 70.852, 161.820], ["M9", 70.852, 163.820],
  ["M9", 146.452, 149.820], ["M9", 146.452, 151.820], ["M9", 146.452, 153.820], ["M9", 146.452, 155.820], ["M9", 146.452, 157.820], ["M9", 146.452, 159.820],
  ["M9", 146.452, 161.820], ["M9", 146.452, 163.820], ["M9", 141.052, 149.820], ["M9", 141.052, 151.820], ["M9", 141.052, 153.820], ["M9", 141.052, 155.820],
  ["M9", 141.052, 157.820], ["M9", 141.052, 159.820], ["M9", 141.052, 161.820], ["M9", 141.052, 163.820], ["M9", 135.652, 149.820], ["M9", 135.652, 151.820],
  ["M9", 135.652, 153.820], ["M9", 135.652, 155.820], ["M9", 135.652, 157.820], ["M9", 135.652, 159.820], ["M9", 135.652, 161.820], ["M9", 135.652, 163.820],
  ["M9", 49.252, 184.220], ["M9", 49.252, 186.220], ["M9", 49.252, 188.220], ["M9", 49.252, 190.220], ["M9", 49.252, 192.220], ["M9", 49.252, 194.220],
  ["M9", 49.252, 196.220], ["M9", 49.252, 198.220], ["M9", 43.852, 184.220], ["M9", 43.852, 186.220], ["M9", 43.852, 188.220], ["M9", 43.852, 190.220],
  ["M9", 43.852, 192.220], ["M9", 43.852, 194.220], ["M9", 43.852, 196.220], ["M9", 43.852, 198.220], ["M9", 38.452, 184.220], ["M9", 38.452, 186.220],
  ["M9", 38.452, 188.220], ["M9", 38.452, 190.220], ["M9", 38.452, 192.220], ["M9", 38.452, 194.220], ["M9", 38.452, 196.220], ["M9", 38.452, 198.220],
  ["M9", 114.052, 184.220], ["M9", 114.052, 186.220], ["M9", 114.052, 188.220], ["M9", 114.052, 190.220], ["M9", 114.052, 192.220], ["M9", 114.052, 194.220],
  ["M9", 114.052, 196.220], ["M9", 114.052, 198.220], ["M9", 108.652, 184.220], ["M9", 108.652, 186.220], ["M9", 108.652, 188.220], ["M9", 108.652, 190.220],
  ["M9", 108.652, 192.220], ["M9", 108.652, 194.220], ["M9", 108.652, 196.220], ["M9", 108.652, 198.220], ["M9", 103.252, 184.220], ["M9", 103.252, 186.220],
  ["M9", 103.252, 188.220], ["M9", 103.252, 190.220], ["M9", 103.252, 192.220], ["M9", 103.252, 194.220], ["M9", 103.252, 196.220], ["M9", 103.252, 198.220],
  ["M9", 22.252, 218.620], ["M9", 22.252, 220.620], ["M9", 22.252, 222.620], ["M9", 22.252, 224.620], ["M9", 22.252, 226.620], ["M9", 22.252, 228.620],
  ["M9", 22.252, 230.620], ["M9", 22.252, 232.620], ["M9", 16.852, 218.620], ["M9", 16.852, 220.620], ["M9", 16.852, 222.620], ["M9", 16.852, 224.620],
  ["M9", 16.852, 226.620], ["M9", 16.852, 228.620], ["M9", 16.852, 230.620], ["M9", 16.852, 232.620], ["M9", 11.452, 218.620], ["M9", 11.452, 220.620],
  ["M9", 11.452, 222.620], ["M9", 11.452, 224.620], ["M9", 11.452, 226.620], ["M9", 11.452, 228.620], ["M9", 11.452, 230.620], ["M9", 11.452, 232.620],
  ["M9", 81.652, 218.620], ["M9", 81.652, 220.620], ["M9", 81.652, 222.620], ["M9", 81.652, 224.620], ["M9", 81.652, 226.620], ["M9", 81.652, 228.620],
  ["M9", 81.652, 230.620], ["M9", 81.652, 232.620], ["M9", 76.252, 218.620], ["M9", 76.252, 220.620], ["M9", 76.252, 222.620], ["M9", 76.252, 224.620],
  ["M9", 76.252, 226.620], ["M9", 76.252, 228.620], ["M9", 76.252, 230.620], ["M9", 76.252, 232.620], ["M9", 70.852, 218.620], ["M9", 70.852, 220.620],
  ["M9", 70.852, 222.620], ["M9", 70.852, 224.620], ["M9", 70.852, 226.620], ["M9", 70.852, 228.620], ["M9", 70.852, 230.620], ["M9", 70.852, 232.620],
  ["M9", 146.452, 218.620], ["M9", 146.452, 220.620], ["M9", 146.452, 222.620], ["M9", 146.452, 224.620], ["M9", 146.452, 226.620], ["M9", 146.452, 228.620],
  ["M9", 146.452, 230.620], ["M9", 146.452, 232.620], ["M9", 141.052, 218.620], ["M9", 141.052, 220.620], ["M9", 141.052, 222.620], ["M9", 141.052, 224.620],
  ["M9", 141.052, 226.620], ["M9", 141.052, 228.620], ["M9", 141.052, 230.620], ["M9", 141.052, 232.620], ["M9", 135.652, 218.620], ["M9", 135.652, 220.620],
  ["M9", 135.652, 222.620], ["M9", 135.652, 224.620], ["M9", 135.652, 226.620], ["M9", 135.652, 228.620], ["M9", 135.652, 230.620], ["M9", 135.652, 232.620],
]
sources.VSS = [
  ["M9", 51.952, 12.220], ["M9", 51.952, 14.220], ["M9", 51.952, 16.220], ["M9", 51.952, 18.220], ["M9", 51.952, 20.220], ["M9", 51.952, 22.220],
  ["M9", 51.952, 24.220], ["M9", 51.952, 26.220], ["M9", 46.552, 12.220], ["M9", 46.552, 14.220], ["M9", 46.552, 16.220], ["M9", 46.552, 18.220],
  ["M9", 46.552, 20.220], ["M9", 46.552, 22.220], ["M9", 46.552, 24.220], ["M9", 46.552, 26.220], ["M9", 41.152, 12.220], ["M9", 41.152, 14.220],
  ["M9", 41.152, 16.220], ["M9", 41.152, 18.220], ["M9", 41.152, 20.220], ["M9", 41.152, 22.220], ["M9", 41.152, 24.220], ["M9", 41.152, 26.220],
  ["M9", 111.352, 12.220], ["M9", 111.352, 14.220], ["M9", 111.352, 16.220], ["M9", 111.352, 18.220], ["M9", 111.352, 20.220], ["M9", 111.352, 22.220],
  ["M9", 111.352, 24.220], ["M9", 111.352, 26.220], ["M9", 105.952, 12.220], ["M9", 105.952, 14.220], ["M9", 105.952, 16.220], ["M9", 105.952, 18.220],
  ["M9", 105.952, 20.220], ["M9", 105.952, 22.220], ["M9", 105.952, 24.220], ["M9", 105.952, 26.220], ["M9", 100.552, 12.220], ["M9", 100.552, 14.220],
  ["M9", 100.552, 16.220], ["M9", 100.552, 18.220], ["M9", 100.552, 20.220], ["M9", 100.552, 22.220], ["M9", 100.552, 24.220], ["M9", 100.552, 26.220],
  ["M9", 19.552, 46.620], ["M9", 19.552, 48.620], ["M9", 19.552, 50.620], ["M9", 19.552, 52.620], ["M9", 19.552, 54.620], ["M9", 19.552, 56.620],
  ["M9", 19.552, 58.620], ["M9", 19.552, 60.620], ["M9", 14.152, 46.620], ["M9", 14.152, 48.620], ["M9", 14.152, 50.620], ["M9", 14.152, 52.620],
  ["M9", 14.152, 54.620], ["M9", 14.152, 56.620], ["M9", 14.152, 58.620], ["M9", 14.152, 60.620], ["M9", 8.752, 46.620], ["M9", 8.752, 48.620],
  ["M9", 8.752, 50.620], ["M9", 8.752, 52.620], ["M9", 8.752, 54.620], ["M9", 8.752, 56.620], ["M9", 8.752, 58.620], ["M9", 8.752, 60.620],
  ["M9", 84.352, 46.620], ["M9", 84.352, 48.620], ["M9", 84.352, 50.620], ["M9", 84.352, 52.620], ["M9", 84.352, 54.620], ["M9", 84.352, 56.620],
  ["M9", 84.352, 58.620], ["M9", 84.352, 60.620], ["M9", 78.952, 46.620], ["M9", 78.952, 48.620], ["M9", 78.952, 50.620], ["M9", 78.952, 52.620],
  ["M9", 78.952, 54.620], ["M9", 78.952, 56.620], ["M9", 78.952, 58.620], ["M9", 78.952, 60.620], ["M9", 73.552, 46.620], ["M9", 73.552, 48.620],
  ["M9", 73.552, 50.620], ["M9", 73.552, 52.620], ["M9", 73.552, 54.620], ["M9", 73.552, 56.620], ["M9", 73.552, 58.620], ["M9", 73.552, 60.620],
  ["M9", 143.752, 46.620], ["M9", 143.752, 48.620], ["M9", 143.752, 50.620], ["M9", 143.752, 52.620], ["M9", 143.752, 54.620], ["M9", 143.752, 56.620],
  ["M9", 143.752, 58.620], ["M9", 143.752, 60.620], ["M9", 138.352, 46.620], ["M9", 138.352, 48.620], ["M9", 138.352, 50.620], ["M9", 138.352, 52.620],
  ["M9", 138.352, 54.620], ["M9", 138.352, 56.620], ["M9", 138.352, 58.620], ["M9", 138.352, 60.620], ["M9", 132.952, 46.620], ["M9", 132.952, 48.620],
  ["M9", 132.952, 50.620], ["M9", 132.952, 52.620], ["M9", 132.952, 54.620], ["M9", 132.952, 56.620], ["M9", 132.952, 58.620], ["M9", 132.952, 60.620],
  ["M9", 51.952, 81.020], ["M9", 51.952, 83.020], ["M9", 51.952, 85.020], ["M9", 51.952, 87.020], ["M9", 51.952, 89.020], ["M9", 51.952, 91.020],
  ["M9", 51.952, 93.020], ["M9", 51.952, 95.020], ["M9", 46.552, 81.020], ["M9", 46.552, 83.020], ["M9", 46.552, 85.020], ["M9", 46.552, 87.020],
  ["M9", 46.552, 89.020], ["M9", 46.552, 91.020], ["M9", 46.552, 93.020], ["M9", 46.552, 95.020], ["M9", 41.152, 81.020], ["M9", 41.152, 83.020],
  ["M9", 41.152, 85.020], ["M9", 41.152, 87.020], ["M9", 41.152, 89.020], ["M9", 41.152, 91.020], ["M9", 41.152, 93.020], ["M9", 41.152, 95.020],
  ["M9", 111.352, 81.020], ["M9", 111.352, 83.020], ["M9", 111.352, 85.020], ["M9", 111.352, 87.020], ["M9", 111.352, 89.020], ["M9", 111.352, 91.020],
  ["M9", 111.352, 93.020], ["M9", 111.352, 95.020], ["M9", 105.952, 81.020], ["M9", 105.952, 83.020], ["M9", 105.952, 85.020], ["M9", 105.952, 87.020],
  ["M9", 105.952, 89.020], ["M9", 105.952, 91.020], ["M9", 105.952, 93.020], ["M9", 105.952, 95.020], ["M9", 100.552, 81.020], ["M9", 100.552, 83.020],
  ["M9", 100.552, 85.020], ["M9", 100.552, 87.020], ["M9", 100.552, 89.020], ["M9", 100.552, 91.020], ["M9", 100.552, 93.020], ["M9", 100.552, 95.020],
  ["M9", 19.552, 115.420], ["M9", 19.552, 117.420], ["M9", 19.552, 119.420], ["M9", 19.552, 121.420], ["M9", 19.552, 123.420], ["M9", 19.552, 125.420],
  ["M9", 19.552, 127.420], ["M9", 19.552, 129.420], ["M9", 14.152, 115.420], ["M9", 14.152, 117.420], ["M9", 14.152, 119.420], ["M9", 14.152, 121.420],
  ["M9", 14.152, 123.420], ["M9", 14.152, 125.420], ["M9", 14.152, 127.420], ["M9", 14.152, 129.420], ["M9", 8.752, 115.420], ["M9", 8.752, 117.420],
  ["M9", 8.752, 119.420], ["M9", 8.752, 121.420], ["M9", 8.752, 123.420], ["M9", 8.752, 125.420], ["M9", 8.752, 127.420], ["M9", 8.752, 129.420],
  ["M9", 84.352, 115.420], ["M9", 84.352, 117.420], ["M9", 84.352, 119.420], ["M9", 84.352, 121.420], ["M9", 84.352, 123.420], ["M9", 84.352, 125.420],
  ["M9", 84.352, 127.420], ["M9", 84.352, 129.420], ["M9", 78.952, 115.420], ["M9", 78.952, 117.420], ["M9", 78.952, 119.420], ["M9", 78.952, 121.420],
  ["M9", 78.952, 123.420], ["M9", 78.952, 125.420], ["M9", 78.952, 127.420], ["M9", 78.952, 129.420], ["M9", 73.552, 115.420], ["M9", 73.552, 117.420],
  ["M9", 73.552, 119.420], ["M9", 73.552, 121.420], ["M9", 73.552, 123.420], ["M9", 73.552, 125.420], ["M9", 73.552, 127.420], ["M9", 73.552, 129.420],
  ["M9", 143.752, 115.420], ["M9", 143.752, 117.420], ["M9", 143.752, 119.420], ["M9", 143.752, 121.420], ["M9", 143.752, 123.420], ["M9", 143.752, 125.420],
  ["M9", 143.752, 127.420], ["M9", 143.752, 129.420], ["M9", 138.352, 115.420], ["M9", 138.352, 117.420], ["M9", 138.352, 119.420], ["M9", 138.352, 121.420],
  ["M9", 138.352, 123.420], ["M9", 138.352, 125.420], ["M9", 138.352, 127.420], ["M9", 138.352, 129.420], ["M9", 132.952, 115.420], ["M9", 132.952, 117.420],
  ["M9", 132.952, 119.420], ["M9", 132.952, 121.420], ["M9", 132.952, 123.420], ["M9", 132.952, 125.420], ["M9", 132.952, 127.420], ["M9", 132.952, 129.420],
  ["M9", 51.952, 149.820], ["M9", 51.952, 151.820], ["M9", 51.952, 153.820], ["M9", 51.952, 155.820], ["M9", 51.952, 157.820], ["M9", 51.952, 159.820],
  ["M9", 51.952, 161.820], ["M9", 51.952, 163.820], ["M9", 46.552, 149.820], ["M9", 46.552, 151.820], ["M9", 46.552, 153.820], ["M9", 46.552, 155.820],
  ["M9", 46.552, 157.820], ["M9", 46.552, 159.820], ["M9", 46.552, 161.820], ["M9", 46.552, 163.820], ["M9", 41.152, 149.820], ["M9", 41.152, 151.820],
  ["M9", 41.152, 153.820], ["M9", 41.152, 155.820], ["M9", 41.152, 157.820], ["M9", 41.152, 159.820], ["M9", 41.152, 161.820], ["M9", 41.152, 163.820],
  ["M9", 111.352, 149.820], ["M9", 111.352, 151.820], ["M9", 111.352, 153.820], ["M9", 111.352, 155.820], ["M9", 111.352, 157.820], ["M9", 111.352, 159.820],
  ["M9", 111.352, 161.820], ["M9", 111.352, 163.820], ["M9", 105.952, 149.820], ["M9", 105.952, 151.820], ["M9", 105.952, 153.820], ["M9", 105.952, 155.820],
  ["M9", 105.952, 157.820], ["M9", 105.952, 159.820], ["M9", 105.952, 161.820], ["M9", 105.952, 163.820], ["M9", 100.552, 149.820], ["M9", 100.552, 151.820],
  ["M9", 100.552, 153.820], ["M9", 100.552, 155.820], ["M9", 100.552, 157.820], ["M9", 100.552, 159.820], ["M9", 100.552, 161.820], ["M9", 100.552, 163.820],
  ["M9", 19.552, 184.220], ["M9", 19.552, 186.220], ["M9", 19.552, 188.220], ["M9", 19.552, 190.220], ["M9", 19.552, 192.220], ["M9", 19.552, 194.220],
  ["M9", 19.552, 196.220], ["M9", 19.552, 198.220], ["M9", 14.152, 184.220], ["M9", 14.152, 186.220], ["M9", 14.152, 188.220], ["M9", 14.152, 190.220],
  ["M9", 14.152, 192.220], ["M9", 14.152, 194.220], ["M9", 14.152, 196.220], ["M9", 14.152, 198.220], ["M9", 8.752, 184.220], ["M9", 8.752, 186.220],
  ["M9", 8.752, 188.220], ["M9", 8.752, 190.220], ["M9", 8.752, 192.220], ["M9", 8.752, 194.220], ["M9", 8.752, 196.220], ["M9", 8.752, 198.220],
  ["M9", 84.352, 184.220], ["M9", 84.352, 186.220], ["M9", 84.352, 188.220], ["M9", 84.352, 190.220], ["M9", 84.352, 192.220], ["M9", 84.352, 194.220],
  ["M9", 84.352, 196.220], ["M9", 84.352, 198.220], ["M9", 78.952, 184.220], ["M9", 78.952, 186.220], ["M9", 78.952, 188.220], ["M9", 78.952, 190.220],
  ["M9", 78.952, 192.220], ["M9", 78.952, 194.220], ["M9", 78.952, 196.220], ["M9", 78.952, 198.220], ["M9", 73.552, 184.220], ["M9", 73.552, 186.220],
  ["M9", 73.552, 188.220], ["M9", 73.552, 190.220], ["M9", 73.552, 192.220], ["M9", 73.552, 194.220], ["M9", 73.552, 196.220], ["M9", 73.552, 198.220],
  ["M9", 143.752, 184.220], ["M9", 143.752, 186.220], ["M9", 143.752, 188.220], ["M9", 143.752, 190.220], ["M9", 143.752, 192.220], ["M9", 143.752, 194.220],
  ["M9", 143.752, 196.220], ["M9", 143.752, 198.220], ["M9", 138.352, 184.220], ["M9", 138.352, 186.220], ["M9", 138.352, 188.220], ["M9", 138.352, 190.220],
  ["M9", 138.352, 192.220], ["M9", 138.352, 194.220], ["M9", 138.352, 196.220], ["M9", 138.352, 198.220], ["M9", 132.952, 184.220], ["M9", 132.952, 186.220],
  ["M9", 132.952, 188.220], ["M9", 132.952, 190.220], ["M9", 132.952, 192.220], ["M9", 132.952, 194.220], ["M9", 132.952, 196.220], ["M9", 132.952, 198.220],
  ["M9", 51.952, 218.620], ["M9", 51.952, 220.620], ["M9", 51.952, 222.620], ["M9", 51.952, 224.620], ["M9", 51.952, 226.620], ["M9", 51.952, 228.620],
  ["M9", 51.952, 230.620], ["M9", 51.952, 232.620], ["M9", 46.552, 218.620], ["M9", 46.552, 220.620], ["M9", 46.552, 222.620], ["M9", 46.552, 224.620],
  ["M9", 46.552, 226.620], ["M9", 46.552, 228.620], ["M9", 46.552, 230.620], ["M9", 46.552, 232.620], ["M9", 41.152, 218.620], ["M9", 41.152, 220.620],
  ["M9", 41.152, 222.620], ["M9", 41.152, 224.620], ["M9", 41.152, 226.620], ["M9", 41.152, 228.620], ["M9", 41.152, 230.620], ["M9", 41.152, 232.620],
  ["M9", 111.352, 218.620], ["M9", 111.352, 220.620], ["M9", 111.352, 222.620], ["M9", 111.352, 224.620], ["M9", 111.352, 226.620], ["M9", 111.352, 228.620],
  ["M9", 111.352, 230.620], ["M9", 111.352, 232.620], ["M9", 105.952, 218.620], ["M9", 105.952, 220.620], ["M9", 105.952, 222.620], ["M9", 105.952, 224.620],
  ["M9", 105.952, 226.620], ["M9", 105.952, 228.620], ["M9", 105.952, 230.620], ["M9", 105.952, 232.620], ["M9", 100.552, 218.620], ["M9", 100.552, 220.620],
  ["M9", 100.552, 222.620], ["M9", 100.552, 224.620], ["M9", 100.552, 226.620], ["M9", 100.552, 228.620], ["M9", 100.552, 230.620], ["M9", 100.552, 232.620],
]
