# Pollux-PFE sign-off settings of the layout that every speed grade shares

# Supply feed points: the bumps of a flip-chip array over the block, 6 by 8 at 31.2 um across and 34.4 um along,
# with VDD and VSS alternating as on a checkerboard, so that each rail has a bump every 2,000 um2 or so and no point
# of the core is more than 42 um from a bump of either rail. Each bump lands as a 16 um pad on the M9 straps below
# it, which are the block's supply pins, and feeds them at points 2 um apart along every strap of its net under the
# pad. scripts/bump_sources.py writes the list from the final DEF.
[power]
sources.VDD = [
  ["M9", 11.452, 9.737], ["M9", 11.452, 11.737], ["M9", 11.452, 13.737], ["M9", 11.452, 15.737], ["M9", 11.452, 17.737], ["M9", 11.452, 19.737],
  ["M9", 11.452, 21.737], ["M9", 11.452, 23.737], ["M9", 6.052, 9.737], ["M9", 6.052, 11.737], ["M9", 6.052, 13.737], ["M9", 6.052, 15.737],
  ["M9", 6.052, 17.737], ["M9", 6.052, 19.737], ["M9", 6.052, 21.737], ["M9", 6.052, 23.737], ["M9", 76.252, 9.737], ["M9", 76.252, 11.737],
  ["M9", 76.252, 13.737], ["M9", 76.252, 15.737], ["M9", 76.252, 17.737], ["M9", 76.252, 19.737], ["M9", 76.252, 21.737], ["M9", 76.252, 23.737],
  ["M9", 70.852, 9.737], ["M9", 70.852, 11.737], ["M9", 70.852, 13.737], ["M9", 70.852, 15.737], ["M9", 70.852, 17.737], ["M9", 70.852, 19.737],
  ["M9", 70.852, 21.737], ["M9", 70.852, 23.737], ["M9", 65.452, 9.737], ["M9", 65.452, 11.737], ["M9", 65.452, 13.737], ["M9", 65.452, 15.737],
  ["M9", 65.452, 17.737], ["M9", 65.452, 19.737], ["M9", 65.452, 21.737], ["M9", 65.452, 23.737], ["M9", 141.052, 9.737], ["M9", 141.052, 11.737],
  ["M9", 141.052, 13.737], ["M9", 141.052, 15.737], ["M9", 141.052, 17.737], ["M9", 141.052, 19.737], ["M9", 141.052, 21.737], ["M9", 141.052, 23.737],
  ["M9", 135.652, 9.737], ["M9", 135.652, 11.737], ["M9", 135.652, 13.737], ["M9", 135.652, 15.737], ["M9", 135.652, 17.737], ["M9", 135.652, 19.737],
  ["M9", 135.652, 21.737], ["M9", 135.652, 23.737], ["M9", 130.252, 9.737], ["M9", 130.252, 11.737], ["M9", 130.252, 13.737], ["M9", 130.252, 15.737],
  ["M9", 130.252, 17.737], ["M9", 130.252, 19.737], ["M9", 130.252, 21.737], ["M9", 130.252, 23.737], ["M9", 43.852, 44.137], ["M9", 43.852, 46.137],
  ["M9", 43.852, 48.137], ["M9", 43.852, 50.137], ["M9", 43.852, 52.137], ["M9", 43.852, 54.137], ["M9", 43.852, 56.137], ["M9", 43.852, 58.137],
  ["M9", 38.452, 44.137], ["M9", 38.452, 46.137], ["M9", 38.452, 48.137], ["M9", 38.452, 50.137], ["M9", 38.452, 52.137], ["M9", 38.452, 54.137],
  ["M9", 38.452, 56.137], ["M9", 38.452, 58.137], ["M9", 33.052, 44.137], ["M9", 33.052, 46.137], ["M9", 33.052, 48.137], ["M9", 33.052, 50.137],
  ["M9", 33.052, 52.137], ["M9", 33.052, 54.137], ["M9", 33.052, 56.137], ["M9", 33.052, 58.137], ["M9", 108.652, 44.137], ["M9", 108.652, 46.137],
  ["M9", 108.652, 48.137], ["M9", 108.652, 50.137], ["M9", 108.652, 52.137], ["M9", 108.652, 54.137], ["M9", 108.652, 56.137], ["M9", 108.652, 58.137],
  ["M9", 103.252, 44.137], ["M9", 103.252, 46.137], ["M9", 103.252, 48.137], ["M9", 103.252, 50.137], ["M9", 103.252, 52.137], ["M9", 103.252, 54.137],
  ["M9", 103.252, 56.137], ["M9", 103.252, 58.137], ["M9", 97.852, 44.137], ["M9", 97.852, 46.137], ["M9", 97.852, 48.137], ["M9", 97.852, 50.137],
  ["M9", 97.852, 52.137], ["M9", 97.852, 54.137], ["M9", 97.852, 56.137], ["M9", 97.852, 58.137], ["M9", 168.052, 44.137], ["M9", 168.052, 46.137],
  ["M9", 168.052, 48.137], ["M9", 168.052, 50.137], ["M9", 168.052, 52.137], ["M9", 168.052, 54.137], ["M9", 168.052, 56.137], ["M9", 168.052, 58.137],
  ["M9", 162.652, 44.137], ["M9", 162.652, 46.137], ["M9", 162.652, 48.137], ["M9", 162.652, 50.137], ["M9", 162.652, 52.137], ["M9", 162.652, 54.137],
  ["M9", 162.652, 56.137], ["M9", 162.652, 58.137], ["M9", 157.252, 44.137], ["M9", 157.252, 46.137], ["M9", 157.252, 48.137], ["M9", 157.252, 50.137],
  ["M9", 157.252, 52.137], ["M9", 157.252, 54.137], ["M9", 157.252, 56.137], ["M9", 157.252, 58.137], ["M9", 11.452, 78.537], ["M9", 11.452, 80.537],
  ["M9", 11.452, 82.537], ["M9", 11.452, 84.537], ["M9", 11.452, 86.537], ["M9", 11.452, 88.537], ["M9", 11.452, 90.537], ["M9", 11.452, 92.537],
  ["M9", 6.052, 78.537], ["M9", 6.052, 80.537], ["M9", 6.052, 82.537], ["M9", 6.052, 84.537], ["M9", 6.052, 86.537], ["M9", 6.052, 88.537],
  ["M9", 6.052, 90.537], ["M9", 6.052, 92.537], ["M9", 76.252, 78.537], ["M9", 76.252, 80.537], ["M9", 76.252, 82.537], ["M9", 76.252, 84.537],
  ["M9", 76.252, 86.537], ["M9", 76.252, 88.537], ["M9", 76.252, 90.537], ["M9", 76.252, 92.537], ["M9", 70.852, 78.537], ["M9", 70.852, 80.537],
  ["M9", 70.852, 82.537], ["M9", 70.852, 84.537], ["M9", 70.852, 86.537], ["M9", 70.852, 88.537], ["M9", 70.852, 90.537], ["M9", 70.852, 92.537],
  ["M9", 65.452, 78.537], ["M9", 65.452, 80.537], ["M9", 65.452, 82.537], ["M9", 65.452, 84.537], ["M9", 65.452, 86.537], ["M9", 65.452, 88.537],
  ["M9", 65.452, 90.537], ["M9", 65.452, 92.537], ["M9", 141.052, 78.537], ["M9", 141.052, 80.537], ["M9", 141.052, 82.537], ["M9", 141.052, 84.537],
  ["M9", 141.052, 86.537], ["M9", 141.052, 88.537], ["M9", 141.052, 90.537], ["M9", 141.052, 92.537], ["M9", 135.652, 78.537], ["M9", 135.652, 80.537],
  ["M9", 135.652, 82.537], ["M9", 135.652, 84.537], ["M9", 135.652, 86.537], ["M9", 135.652, 88.537], ["M9", 135.652, 90.537], ["M9", 135.652, 92.537],
  ["M9", 130.252, 78.537], ["M9", 130.252, 80.537], ["M9", 130.252, 82.537], ["M9", 130.252, 84.537], ["M9", 130.252, 86.537], ["M9", 130.252, 88.537],
  ["M9", 130.252, 90.537], ["M9", 130.252, 92.537], ["M9", 43.852, 112.937], ["M9", 43.852, 114.937], ["M9", 43.852, 116.937], ["M9", 43.852, 118.937],
  ["M9", 43.852, 120.937], ["M9", 43.852, 122.937], ["M9", 43.852, 124.937], ["M9", 43.852, 126.937], ["M9", 38.452, 112.937], ["M9", 38.452, 114.937],
  ["M9", 38.452, 116.937], ["M9", 38.452, 118.937], ["M9", 38.452, 120.937], ["M9", 38.452, 122.937], ["M9", 38.452, 124.937], ["M9", 38.452, 126.937],
  ["M9", 33.052, 112.937], ["M9", 33.052, 114.937], ["M9", 33.052, 116.937], ["M9", 33.052, 118.937], ["M9", 33.052, 120.937], ["M9", 33.052, 122.937],
  ["M9", 33.052, 124.937], ["M9", 33.052, 126.937], ["M9", 108.652, 112.937], ["M9", 108.652, 114.937], ["M9", 108.652, 116.937], ["M9", 108.652, 118.937],
  ["M9", 108.652, 120.937], ["M9", 108.652, 122.937], ["M9", 108.652, 124.937], ["M9", 108.652, 126.937], ["M9", 103.252, 112.937], ["M9", 103.252, 114.937],
  ["M9", 103.252, 116.937], ["M9", 103.252, 118.937], ["M9", 103.252, 120.937], ["M9", 103.252, 122.937], ["M9", 103.252, 124.937], ["M9", 103.252, 126.937],
  ["M9", 97.852, 112.937], ["M9", 97.852, 114.937], ["M9", 97.852, 116.937], ["M9", 97.852, 118.937], ["M9", 97.852, 120.937], ["M9", 97.852, 122.937],
  ["M9", 97.852, 124.937], ["M9", 97.852, 126.937], ["M9", 168.052, 112.937], ["M9", 168.052, 114.937], ["M9", 168.052, 116.937], ["M9", 168.052, 118.937],
  ["M9", 168.052, 120.937], ["M9", 168.052, 122.937], ["M9", 168.052, 124.937], ["M9", 168.052, 126.937], ["M9", 162.652, 112.937], ["M9", 162.652, 114.937],
  ["M9", 162.652, 116.937], ["M9", 162.652, 118.937], ["M9", 162.652, 120.937], ["M9", 162.652, 122.937], ["M9", 162.652, 124.937], ["M9", 162.652, 126.937],
  ["M9", 157.252, 112.937], ["M9", 157.252, 114.937], ["M9", 157.252, 116.937], ["M9", 157.252, 118.937], ["M9", 157.252, 120.937], ["M9", 157.252, 122.937],
  ["M9", 157.252, 124.937], ["M9", 157.252, 126.937], ["M9", 11.452, 147.337], ["M9", 11.452, 149.337], ["M9", 11.452, 151.337], ["M9", 11.452, 153.337],
  ["M9", 11.452, 155.337], ["M9", 11.452, 157.337], ["M9", 11.452, 159.337], ["M9", 11.452, 161.337], ["M9", 6.052, 147.337], ["M9", 6.052, 149.337],
  ["M9", 6.052, 151.337], ["M9", 6.052, 153.337], ["M9", 6.052, 155.337], ["M9", 6.052, 157.337], ["M9", 6.052, 159.337], ["M9", 6.052, 161.337],
  ["M9", 76.252, 147.337], ["M9", 76.252, 149.337], ["M9", 76.252, 151.337], ["M9", 76.252, 153.337], ["M9", 76.252, 155.337], ["M9", 76.252, 157.337],
  ["M9", 76.252, 159.337], ["M9", 76.252, 161.337], ["M9", 70.852, 147.337], ["M9", 70.852, 149.337], ["M9", 70.852, 151.337], ["M9", 70.852, 153.337],
  ["M9", 70.852, 155.337], ["M9", 70.852, 157.337], ["M9", 70.852, 159.337], ["M9", 70.852, 161.337], ["M9", 65.452, 147.337], ["M9", 65.452, 149.337],
  ["M9", 65.452, 151.337], ["M9", 65.452, 153.337], ["M9", 65.452, 155.337], ["M9", 65.452, 157.337], ["M9", 65.452, 159.337], ["M9", 65.452, 161.337],
  ["M9", 141.052, 147.337], ["M9", 141.052, 149.337], ["M9", 141.052, 151.337], ["M9", 141.052, 153.337], ["M9", 141.052, 155.337], ["M9", 141.052, 157.337],
  ["M9", 141.052, 159.337], ["M9", 141.052, 161.337], ["M9", 135.652, 147.337], ["M9", 135.652, 149.337], ["M9", 135.652, 151.337], ["M9", 135.652, 153.337],
  ["M9", 135.652, 155.337], ["M9", 135.652, 157.337], ["M9", 135.652, 159.337], ["M9", 135.652, 161.337], ["M9", 130.252, 147.337], ["M9", 130.252, 149.337],
  ["M9", 130.252, 151.337], ["M9", 130.252, 153.337], ["M9", 130.252, 155.337], ["M9", 130.252, 157.337], ["M9", 130.252, 159.337], ["M9", 130.252, 161.337],
  ["M9", 43.852, 181.738], ["M9", 43.852, 183.738], ["M9", 43.852, 185.738], ["M9", 43.852, 187.738], ["M9", 43.852, 189.738], ["M9", 43.852, 191.738],
  ["M9", 43.852, 193.738], ["M9", 43.852, 195.738], ["M9", 38.452, 181.738], ["M9", 38.452, 183.738], ["M9", 38.452, 185.738], ["M9", 38.452, 187.738],
  ["M9", 38.452, 189.738], ["M9", 38.452, 191.738], ["M9", 38.452, 193.738], ["M9", 38.452, 195.738], ["M9", 33.052, 181.738], ["M9", 33.052, 183.738],
  ["M9", 33.052, 185.738], ["M9", 33.052, 187.738], ["M9", 33.052, 189.738], ["M9", 33.052, 191.738], ["M9", 33.052, 193.738], ["M9", 33.052, 195.738],
  ["M9", 108.652, 181.738], ["M9", 108.652, 183.738], ["M9", 108.652, 185.738], ["M9", 108.652, 187.738], ["M9", 108.652, 189.738], ["M9", 108.652, 191.738],
  ["M9", 108.652, 193.738], ["M9", 108.652, 195.738], ["M9", 103.252, 181.738], ["M9", 103.252, 183.738], ["M9", 103.252, 185.738], ["M9", 103.252, 187.738],
  ["M9", 103.252, 189.738], ["M9", 103.252, 191.738], ["M9", 103.252, 193.738], ["M9", 103.252, 195.738], ["M9", 97.852, 181.738], ["M9", 97.852, 183.738],
  ["M9", 97.852, 185.738], ["M9", 97.852, 187.738], ["M9", 97.852, 189.738], ["M9", 97.852, 191.738], ["M9", 97.852, 193.738], ["M9", 97.852, 195.738],
  ["M9", 168.052, 181.738], ["M9", 168.052, 183.738], ["M9", 168.052, 185.738], ["M9", 168.052, 187.738], ["M9", 168.052, 189.738], ["M9", 168.052, 191.738],
  ["M9", 168.052, 193.738], ["M9", 168.052, 195.738], ["M9", 162.652, 181.738], ["M9", 162.652, 183.738], ["M9", 162.652, 185.738], ["M9", 162.652, 187.738],
  ["M9", 162.652, 189.738], ["M9", 162.652, 191.738], ["M9", 162.652, 193.738], ["M9", 162.652, 195.738], ["M9", 157.252, 181.738], ["M9", 157.252, 183.738],
  ["M9", 157.252, 185.738], ["M9", 157.252, 187.738], ["M9", 157.252, 189.738], ["M9", 157.252, 191.738], ["M9", 157.252, 193.738], ["M9", 157.252, 195.738],
  ["M9", 11.452, 216.137], ["M9", 11.452, 218.137], ["M9", 11.452, 220.137], ["M9", 11.452, 222.137], ["M9", 11.452, 224.137], ["M9", 11.452, 226.137],
  ["M9", 11.452, 228.137], ["M9", 11.452, 230.137], ["M9", 6.052, 216.137], ["M9", 6.052, 218.137], ["M9", 6.052, 220.137], ["M9", 6.052, 222.137],
  ["M9", 6.052, 224.137], ["M9", 6.052, 226.137], ["M9", 6.052, 228.137], ["M9", 6.052, 230.137], ["M9", 76.252, 216.137], ["M9", 76.252, 218.137],
  ["M9", 76.252, 220.137], ["M9", 76.252, 222.137], ["M9", 76.252, 224.137], ["M9", 76.252, 226.137], ["M9", 76.252, 228.137], ["M9", 76.252, 230.137],
  ["M9", 70.852, 216.137], ["M9", 70.852, 218.137], ["M9", 70.852, 220.137], ["M9", 70.852, 222.137], ["M9", 70.852, 224.137], ["M9", 70.852, 226.137],
  ["M9", 70.852, 228.137], ["M9", 70.852, 230.137], ["M9", 65.452, 216.137], ["M9", 65.452, 218.137], ["M9", 65.452, 220.137], ["M9", 65.452, 222.137],
  ["M9", 65.452, 224.137], ["M9", 65.452, 226.137], ["M9", 65.452, 228.137], ["M9", 65.452, 230.137], ["M9", 141.052, 216.137], ["M9", 141.052, 218.137],
  ["M9", 141.052, 220.137], ["M9", 141.052, 222.137], ["M9", 141.052, 224.137], ["M9", 141.052, 226.137], ["M9", 141.052, 228.137], ["M9", 141.052, 230.137],
  ["M9", 135.652, 216.137], ["M9", 135.652, 218.137], ["M9", 135.652, 220.137], ["M9", 135.652, 222.137], ["M9", 135.652, 224.137], ["M9", 135.652, 226.137],
  ["M9", 135.652, 228.137], ["M9", 135.652, 230.137], ["M9", 130.252, 216.137], ["M9", 130.252, 218.137], ["M9", 130.252, 220.137], ["M9", 130.252, 222.137],
  ["M9", 130.252, 224.137], ["M9", 130.252, 226.137], ["M9", 130.252, 228.137], ["M9", 130.252, 230.137], ["M9", 43.852, 250.537], ["M9", 43.852, 252.537],
  ["M9", 43.852, 254.537], ["M9", 43.852, 256.537], ["M9", 43.852, 258.537], ["M9", 43.852, 260.537], ["M9", 43.852, 262.537], ["M9", 43.852, 264.537],
  ["M9", 38.452, 250.537], ["M9", 38.452, 252.537], ["M9", 38.452, 254.537], ["M9", 38.452, 256.537], ["M9", 38.452, 258.537], ["M9", 38.452, 260.537],
  ["M9", 38.452, 262.537], ["M9", 38.452, 264.537], ["M9", 33.052, 250.537], ["M9", 33.052, 252.537], ["M9", 33.052, 254.537], ["M9", 33.052, 256.537],
  ["M9", 33.052, 258.537], ["M9", 33.052, 260.537], ["M9", 33.052, 262.537], ["M9", 33.052, 264.537], ["M9", 108.652, 250.537], ["M9", 108.652, 252.537],
  ["M9", 108.652, 254.537], ["M9", 108.652, 256.537], ["M9", 108.652, 258.537], ["M9", 108.652, 260.537], ["M9", 108.652, 262.537], ["M9", 108.652, 264.537],
  ["M9", 103.252, 250.537], ["M9", 103.252, 252.537], ["M9", 103.252, 254.537], ["M9", 103.252, 256.537], ["M9", 103.252, 258.537], ["M9", 103.252, 260.537],
  ["M9", 103.252, 262.537], ["M9", 103.252, 264.537], ["M9", 97.852, 250.537], ["M9", 97.852, 252.537], ["M9", 97.852, 254.537], ["M9", 97.852, 256.537],
  ["M9", 97.852, 258.537], ["M9", 97.852, 260.537], ["M9", 97.852, 262.537], ["M9", 97.852, 264.537], ["M9", 168.052, 250.537], ["M9", 168.052, 252.537],
  ["M9", 168.052, 254.537], ["M9", 168.052, 256.537], ["M9", 168.052, 258.537], ["M9", 168.052, 260.537], ["M9", 168.052, 262.537], ["M9", 168.052, 264.537],
  ["M9", 162.652, 250.537], ["M9", 162.652, 252.537], ["M9", 162.652, 254.537], ["M9", 162.652, 256.537], ["M9", 162.652, 258.537], ["M9", 162.652, 260.537],
  ["M9", 162.652, 262.537], ["M9", 162.652, 264.537], ["M9", 157.252, 250.537], ["M9", 157.252, 252.537], ["M9", 157.252, 254.537], ["M9", 157.252, 256.537],
  ["M9", 157.252, 258.537], ["M9", 157.252, 260.537], ["M9", 157.252, 262.537], ["M9", 157.252, 264.537],
]
sources.VSS = [
  ["M9", 46.552, 9.737], ["M9", 46.552, 11.737], ["M9", 46.552, 13.737], ["M9", 46.552, 15.737], ["M9", 46.552, 17.737], ["M9", 46.552, 19.737],
  ["M9", 46.552, 21.737], ["M9", 46.552, 23.737], ["M9", 41.152, 9.737], ["M9", 41.152, 11.737], ["M9", 41.152, 13.737], ["M9", 41.152, 15.737],
  ["M9", 41.152, 17.737], ["M9", 41.152, 19.737], ["M9", 41.152, 21.737], ["M9", 41.152, 23.737], ["M9", 35.752, 9.737], ["M9", 35.752, 11.737],
  ["M9", 35.752, 13.737], ["M9", 35.752, 15.737], ["M9", 35.752, 17.737], ["M9", 35.752, 19.737], ["M9", 35.752, 21.737], ["M9", 35.752, 23.737],
  ["M9", 105.952, 9.737], ["M9", 105.952, 11.737], ["M9", 105.952, 13.737], ["M9", 105.952, 15.737], ["M9", 105.952, 17.737], ["M9", 105.952, 19.737],
  ["M9", 105.952, 21.737], ["M9", 105.952, 23.737], ["M9", 100.552, 9.737], ["M9", 100.552, 11.737], ["M9", 100.552, 13.737], ["M9", 100.552, 15.737],
  ["M9", 100.552, 17.737], ["M9", 100.552, 19.737], ["M9", 100.552, 21.737], ["M9", 100.552, 23.737], ["M9", 95.152, 9.737], ["M9", 95.152, 11.737],
  ["M9", 95.152, 13.737], ["M9", 95.152, 15.737], ["M9", 95.152, 17.737], ["M9", 95.152, 19.737], ["M9", 95.152, 21.737], ["M9", 95.152, 23.737],
  ["M9", 170.752, 9.737], ["M9", 170.752, 11.737], ["M9", 170.752, 13.737], ["M9", 170.752, 15.737], ["M9", 170.752, 17.737], ["M9", 170.752, 19.737],
  ["M9", 170.752, 21.737], ["M9", 170.752, 23.737], ["M9", 165.352, 9.737], ["M9", 165.352, 11.737], ["M9", 165.352, 13.737], ["M9", 165.352, 15.737],
  ["M9", 165.352, 17.737], ["M9", 165.352, 19.737], ["M9", 165.352, 21.737], ["M9", 165.352, 23.737], ["M9", 159.952, 9.737], ["M9", 159.952, 11.737],
  ["M9", 159.952, 13.737], ["M9", 159.952, 15.737], ["M9", 159.952, 17.737], ["M9", 159.952, 19.737], ["M9", 159.952, 21.737], ["M9", 159.952, 23.737],
  ["M9", 14.152, 44.137], ["M9", 14.152, 46.137], ["M9", 14.152, 48.137], ["M9", 14.152, 50.137], ["M9", 14.152, 52.137], ["M9", 14.152, 54.137],
  ["M9", 14.152, 56.137], ["M9", 14.152, 58.137], ["M9", 8.752, 44.137], ["M9", 8.752, 46.137], ["M9", 8.752, 48.137], ["M9", 8.752, 50.137],
  ["M9", 8.752, 52.137], ["M9", 8.752, 54.137], ["M9", 8.752, 56.137], ["M9", 8.752, 58.137], ["M9", 73.552, 44.137], ["M9", 73.552, 46.137],
  ["M9", 73.552, 48.137], ["M9", 73.552, 50.137], ["M9", 73.552, 52.137], ["M9", 73.552, 54.137], ["M9", 73.552, 56.137], ["M9", 73.552, 58.137],
  ["M9", 68.152, 44.137], ["M9", 68.152, 46.137], ["M9", 68.152, 48.137], ["M9", 68.152, 50.137], ["M9", 68.152, 52.137], ["M9", 68.152, 54.137],
  ["M9", 68.152, 56.137], ["M9", 68.152, 58.137], ["M9", 138.352, 44.137], ["M9", 138.352, 46.137], ["M9", 138.352, 48.137], ["M9", 138.352, 50.137],
  ["M9", 138.352, 52.137], ["M9", 138.352, 54.137], ["M9", 138.352, 56.137], ["M9", 138.352, 58.137], ["M9", 132.952, 44.137], ["M9", 132.952, 46.137],
  ["M9", 132.952, 48.137], ["M9", 132.952, 50.137], ["M9", 132.952, 52.137], ["M9", 132.952, 54.137], ["M9", 132.952, 56.137], ["M9", 132.952, 58.137],
  ["M9", 127.552, 44.137], ["M9", 127.552, 46.137], ["M9", 127.552, 48.137], ["M9", 127.552, 50.137], ["M9", 127.552, 52.137], ["M9", 127.552, 54.137],
  ["M9", 127.552, 56.137], ["M9", 127.552, 58.137], ["M9", 46.552, 78.537], ["M9", 46.552, 80.537], ["M9", 46.552, 82.537], ["M9", 46.552, 84.537],
  ["M9", 46.552, 86.537], ["M9", 46.552, 88.537], ["M9", 46.552, 90.537], ["M9", 46.552, 92.537], ["M9", 41.152, 78.537], ["M9", 41.152, 80.537],
  ["M9", 41.152, 82.537], ["M9", 41.152, 84.537], ["M9", 41.152, 86.537], ["M9", 41.152, 88.537], ["M9", 41.152, 90.537], ["M9", 41.152, 92.537],
  ["M9", 35.752, 78.537], ["M9", 35.752, 80.537], ["M9", 35.752, 82.537], ["M9", 35.752, 84.537], ["M9", 35.752, 86.537], ["M9", 35.752, 88.537],
  ["M9", 35.752, 90.537], ["M9", 35.752, 92.537], ["M9", 105.952, 78.537], ["M9", 105.952, 80.537], ["M9", 105.952, 82.537], ["M9", 105.952, 84.537],
  ["M9", 105.952, 86.537], ["M9", 105.952, 88.537], ["M9", 105.952, 90.537], ["M9", 105.952, 92.537], ["M9", 100.552, 78.537], ["M9", 100.552, 80.537],
  ["M9", 100.552, 82.537], ["M9", 100.552, 84.537], ["M9", 100.552, 86.537], ["M9", 100.552, 88.537], ["M9", 100.552, 90.537], ["M9", 100.552, 92.537],
  ["M9", 95.152, 78.537], ["M9", 95.152, 80.537], ["M9", 95.152, 82.537], ["M9", 95.152, 84.537], ["M9", 95.152, 86.537], ["M9", 95.152, 88.537],
  ["M9", 95.152, 90.537], ["M9", 95.152, 92.537], ["M9", 170.752, 78.537], ["M9", 170.752, 80.537], ["M9", 170.752, 82.537], ["M9", 170.752, 84.537],
  ["M9", 170.752, 86.537], ["M9", 170.752, 88.537], ["M9", 170.752, 90.537], ["M9", 170.752, 92.537], ["M9", 165.352, 78.537], ["M9", 165.352, 80.537],
  ["M9", 165.352, 82.537], ["M9", 165.352, 84.537], ["M9", 165.352, 86.537], ["M9", 165.352, 88.537], ["M9", 165.352, 90.537], ["M9", 165.352, 92.537],
  ["M9", 159.952, 78.537], ["M9", 159.952, 80.537], ["M9", 159.952, 82.537], ["M9", 159.952, 84.537], ["M9", 159.952, 86.537], ["M9", 159.952, 88.537],
  ["M9", 159.952, 90.537], ["M9", 159.952, 92.537], ["M9", 14.152, 112.937], ["M9", 14.152, 114.937], ["M9", 14.152, 116.937], ["M9", 14.152, 118.937],
  ["M9", 14.152, 120.937], ["M9", 14.152, 122.937], ["M9", 14.152, 124.937], ["M9", 14.152, 126.937], ["M9", 8.752, 112.937], ["M9", 8.752, 114.937],
  ["M9", 8.752, 116.937], ["M9", 8.752, 118.937], ["M9", 8.752, 120.937], ["M9", 8.752, 122.937], ["M9", 8.752, 124.937], ["M9", 8.752, 126.937],
  ["M9", 73.552, 112.937], ["M9", 73.552, 114.937], ["M9", 73.552, 116.937], ["M9", 73.552, 118.937], ["M9", 73.552, 120.937], ["M9", 73.552, 122.937],
  ["M9", 73.552, 124.937], ["M9", 73.552, 126.937], ["M9", 68.152, 112.937], ["M9", 68.152, 114.937], ["M9", 68.152, 116.937], ["M9", 68.152, 118.937],
  ["M9", 68.152, 120.937], ["M9", 68.152, 122.937], ["M9", 68.152, 124.937], ["M9", 68.152, 126.937], ["M9", 138.352, 112.937], ["M9", 138.352, 114.937],
  ["M9", 138.352, 116.937], ["M9", 138.352, 118.937], ["M9", 138.352, 120.937], ["M9", 138.352, 122.937], ["M9", 138.352, 124.937], ["M9", 138.352, 126.937],
  ["M9", 132.952, 112.937], ["M9", 132.952, 114.937], ["M9", 132.952, 116.937], ["M9", 132.952, 118.937], ["M9", 132.952, 120.937], ["M9", 132.952, 122.937],
  ["M9", 132.952, 124.937], ["M9", 132.952, 126.937], ["M9", 127.552, 112.937], ["M9", 127.552, 114.937], ["M9", 127.552, 116.937], ["M9", 127.552, 118.937],
  ["M9", 127.552, 120.937], ["M9", 127.552, 122.937], ["M9", 127.552, 124.937], ["M9", 127.552, 126.937], ["M9", 46.552, 147.337], ["M9", 46.552, 149.337],
  ["M9", 46.552, 151.337], ["M9", 46.552, 153.337], ["M9", 46.552, 155.337], ["M9", 46.552, 157.337], ["M9", 46.552, 159.337], ["M9", 46.552, 161.337],
  ["M9", 41.152, 147.337], ["M9", 41.152, 149.337], ["M9", 41.152, 151.337], ["M9", 41.152, 153.337], ["M9", 41.152, 155.337], ["M9", 41.152, 157.337],
  ["M9", 41.152, 159.337], ["M9", 41.152, 161.337], ["M9", 35.752, 147.337], ["M9", 35.752, 149.337], ["M9", 35.752, 151.337], ["M9", 35.752, 153.337],
  ["M9", 35.752, 155.337], ["M9", 35.752, 157.337], ["M9", 35.752, 159.337], ["M9", 35.752, 161.337], ["M9", 105.952, 147.337], ["M9", 105.952, 149.337],
  ["M9", 105.952, 151.337], ["M9", 105.952, 153.337], ["M9", 105.952, 155.337], ["M9", 105.952, 157.337], ["M9", 105.952, 159.337], ["M9", 105.952, 161.337],
  ["M9", 100.552, 147.337], ["M9", 100.552, 149.337], ["M9", 100.552, 151.337], ["M9", 100.552, 153.337], ["M9", 100.552, 155.337], ["M9", 100.552, 157.337],
  ["M9", 100.552, 159.337], ["M9", 100.552, 161.337], ["M9", 95.152, 147.337], ["M9", 95.152, 149.337], ["M9", 95.152, 151.337], ["M9", 95.152, 153.337],
  ["M9", 95.152, 155.337], ["M9", 95.152, 157.337], ["M9", 95.152, 159.337], ["M9", 95.152, 161.337], ["M9", 170.752, 147.337], ["M9", 170.752, 149.337],
  ["M9", 170.752, 151.337], ["M9", 170.752, 153.337], ["M9", 170.752, 155.337], ["M9", 170.752, 157.337], ["M9", 170.752, 159.337], ["M9", 170.752, 161.337],
  ["M9", 165.352, 147.337], ["M9", 165.352, 149.337], ["M9", 165.352, 151.337], ["M9", 165.352, 153.337], ["M9", 165.352, 155.337], ["M9", 165.352, 157.337],
  ["M9", 165.352, 159.337], ["M9", 165.352, 161.337], ["M9", 159.952, 147.337], ["M9", 159.952, 149.337], ["M9", 159.952, 151.337], ["M9", 159.952, 153.337],
  ["M9", 159.952, 155.337], ["M9", 159.952, 157.337], ["M9", 159.952, 159.337], ["M9", 159.952, 161.337], ["M9", 14.152, 181.738], ["M9", 14.152, 183.738],
  ["M9", 14.152, 185.738], ["M9", 14.152, 187.738], ["M9", 14.152, 189.738], ["M9", 14.152, 191.738], ["M9", 14.152, 193.738], ["M9", 14.152, 195.738],
  ["M9", 8.752, 181.738], ["M9", 8.752, 183.738], ["M9", 8.752, 185.738], ["M9", 8.752, 187.738], ["M9", 8.752, 189.738], ["M9", 8.752, 191.738],
  ["M9", 8.752, 193.738], ["M9", 8.752, 195.738], ["M9", 73.552, 181.738], ["M9", 73.552, 183.738], ["M9", 73.552, 185.738], ["M9", 73.552, 187.738],
  ["M9", 73.552, 189.738], ["M9", 73.552, 191.738], ["M9", 73.552, 193.738], ["M9", 73.552, 195.738], ["M9", 68.152, 181.738], ["M9", 68.152, 183.738],
  ["M9", 68.152, 185.738], ["M9", 68.152, 187.738], ["M9", 68.152, 189.738], ["M9", 68.152, 191.738], ["M9", 68.152, 193.738], ["M9", 68.152, 195.738],
  ["M9", 138.352, 181.738], ["M9", 138.352, 183.738], ["M9", 138.352, 185.738], ["M9", 138.352, 187.738], ["M9", 138.352, 189.738], ["M9", 138.352, 191.738],
  ["M9", 138.352, 193.738], ["M9", 138.352, 195.738], ["M9", 132.952, 181.738], ["M9", 132.952, 183.738], ["M9", 132.952, 185.738], ["M9", 132.952, 187.738],
  ["M9", 132.952, 189.738], ["M9", 132.952, 191.738], ["M9", 132.952, 193.738], ["M9", 132.952, 195.738], ["M9", 127.552, 181.738], ["M9", 127.552, 183.738],
  ["M9", 127.552, 185.738], ["M9", 127.552, 187.738], ["M9", 127.552, 189.738], ["M9", 127.552, 191.738], ["M9", 127.552, 193.738], ["M9", 127.552, 195.738],
  ["M9", 46.552, 216.137], ["M9", 46.552, 218.137], ["M9", 46.552, 220.137], ["M9", 46.552, 222.137], ["M9", 46.552, 224.137], ["M9", 46.552, 226.137],
  ["M9", 46.552, 228.137], ["M9", 46.552, 230.137], ["M9", 41.152, 216.137], ["M9", 41.152, 218.137], ["M9", 41.152, 220.137], ["M9", 41.152, 222.137],
  ["M9", 41.152, 224.137], ["M9", 41.152, 226.137], ["M9", 41.152, 228.137], ["M9", 41.152, 230.137], ["M9", 35.752, 216.137], ["M9", 35.752, 218.137],
  ["M9", 35.752, 220.137], ["M9", 35.752, 222.137], ["M9", 35.752, 224.137], ["M9", 35.752, 226.137], ["M9", 35.752, 228.137], ["M9", 35.752, 230.137],
  ["M9", 105.952, 216.137], ["M9", 105.952, 218.137], ["M9", 105.952, 220.137], ["M9", 105.952, 222.137], ["M9", 105.952, 224.137], ["M9", 105.952, 226.137],
  ["M9", 105.952, 228.137], ["M9", 105.952, 230.137], ["M9", 100.552, 216.137], ["M9", 100.552, 218.137], ["M9", 100.552, 220.137], ["M9", 100.552, 222.137],
  ["M9", 100.552, 224.137], ["M9", 100.552, 226.137], ["M9", 100.552, 228.137], ["M9", 100.552, 230.137], ["M9", 95.152, 216.137], ["M9", 95.152, 218.137],
  ["M9", 95.152, 220.137], ["M9", 95.152, 222.137], ["M9", 95.152, 224.137], ["M9", 95.152, 226.137], ["M9", 95.152, 228.137], ["M9", 95.152, 230.137],
  ["M9", 170.752, 216.137], ["M9", 170.752, 218.137], ["M9", 170.752, 220.137], ["M9", 170.752, 222.137], ["M9", 170.752, 224.137], ["M9", 170.752, 226.137],
  ["M9", 170.752, 228.137], ["M9", 170.752, 230.137], ["M9", 165.352, 216.137], ["M9", 165.352, 218.137], ["M9", 165.352, 220.137], ["M9", 165.352, 222.137],
  ["M9", 165.352, 224.137], ["M9", 165.352, 226.137], ["M9", 165.352, 228.137], ["M9", 165.352, 230.137], ["M9", 159.952, 216.137], ["M9", 159.952, 218.137],
  ["M9", 159.952, 220.137], ["M9", 159.952, 222.137], ["M9", 159.952, 224.137], ["M9", 159.952, 226.137], ["M9", 159.952, 228.137], ["M9", 159.952, 230.137],
  ["M9", 14.152, 250.537], ["M9", 14.152, 252.537], ["M9", 14.152, 254.537], ["M9", 14.152, 256.537], ["M9", 14.152, 258.537], ["M9", 14.152, 260.537],
  ["M9", 14.152, 262.537], ["M9", 14.152, 264.537], ["M9", 8.752, 250.537], ["M9", 8.752, 252.537], ["M9", 8.752, 254.537], ["M9", 8.752, 256.537],
  ["M9", 8.752, 258.537], ["M9", 8.752, 260.537], ["M9", 8.752, 262.537], ["M9", 8.752, 264.537], ["M9", 73.552, 250.537], ["M9", 73.552, 252.537],
  ["M9", 73.552, 254.537], ["M9", 73.552, 256.537], ["M9", 73.552, 258.537], ["M9", 73.552, 260.537], ["M9", 73.552, 262.537], ["M9", 73.552, 264.537],
  ["M9", 68.152, 250.537], ["M9", 68.152, 252.537], ["M9", 68.152, 254.537], ["M9", 68.152, 256.537], ["M9", 68.152, 258.537], ["M9", 68.152, 260.537],
  ["M9", 68.152, 262.537], ["M9", 68.152, 264.537], ["M9", 138.352, 250.537], ["M9", 138.352, 252.537], ["M9", 138.352, 254.537], ["M9", 138.352, 256.537],
  ["M9", 138.352, 258.537], ["M9", 138.352, 260.537], ["M9", 138.352, 262.537], ["M9", 138.352, 264.537], ["M9", 132.952, 250.537], ["M9", 132.952, 252.537],
  ["M9", 132.952, 254.537], ["M9", 132.952, 256.537], ["M9", 132.952, 258.537], ["M9", 132.952, 260.537], ["M9", 132.952, 262.537], ["M9", 132.952, 264.537],
  ["M9", 127.552, 250.537], ["M9", 127.552, 252.537], ["M9", 127.552, 254.537], ["M9", 127.552, 256.537], ["M9", 127.552, 258.537], ["M9", 127.552, 260.537],
  ["M9", 127.552, 262.537], ["M9", 127.552, 264.537],
]

# Scan inputs in the functional mode: no functional path, half their chain's period as in the shift mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

# SRAMs, each with its own behavioural model
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awlen", "axi_awburst[1]", "axi_awsize[1]",
]
reason = "AXI write address bits 4:0 are zero for 32-byte descriptors, and AWLEN, AWBURST[1] and AWSIZE[1] are fixed by the single-beat INCR write of 32 bytes; the outputs read zero in these bits whether or not AWVALID is high"

[[allow]]
what = "constant_output"
names = [
  "axi_wdata[153]", "axi_wdata[154]", "axi_wdata[155]", "axi_wdata[156]", "axi_wdata[157]", "axi_wdata[158]", "axi_wdata[159]", "axi_wdata[166]",
  "axi_wdata[167]", "axi_wdata[176]", "axi_wdata[177]", "axi_wdata[178]", "axi_wdata[179]", "axi_wdata[180]", "axi_wdata[181]", "axi_wdata[182]",
  "axi_wdata[183]", "axi_wdata[184]", "axi_wdata[185]", "axi_wdata[186]", "axi_wdata[187]", "axi_wdata[188]", "axi_wdata[189]", "axi_wdata[190]",
  "axi_wdata[191]", "axi_wdata[192]", "axi_wdata[193]", "axi_wdata[194]", "axi_wdata[195]", "axi_wdata[196]", "axi_wdata[197]", "axi_wdata[198]",
  "axi_wdata[199]", "axi_wdata[200]", "axi_wdata[201]", "axi_wdata[202]", "axi_wdata[203]", "axi_wdata[204]", "axi_wdata[205]", "axi_wdata[206]",
  "axi_wdata[207]", "axi_wdata[208]", "axi_wdata[209]", "axi_wdata[210]", "axi_wdata[211]", "axi_wdata[212]", "axi_wdata[213]", "axi_wdata[214]",
  "axi_wdata[215]", "axi_wdata[216]", "axi_wdata[217]", "axi_wdata[218]", "axi_wdata[219]", "axi_wdata[220]", "axi_wdata[221]", "axi_wdata[222]",
  "axi_wdata[223]", "axi_wdata[224]", "axi_wdata[225]", "axi_wdata[226]", "axi_wdata[227]", "axi_wdata[228]", "axi_wdata[229]", "axi_wdata[230]",
  "axi_wdata[231]", "axi_wdata[232]", "axi_wdata[233]", "axi_wdata[234]", "axi_wdata[235]", "axi_wdata[236]", "axi_wdata[237]", "axi_wdata[238]",
  "axi_wdata[239]", "axi_wdata[240]", "axi_wdata[241]", "axi_wdata[242]", "axi_wdata[243]", "axi_wdata[244]", "axi_wdata[245]", "axi_wdata[246]",
  "axi_wdata[247]", "axi_wdata[248]", "axi_wdata[249]", "axi_wdata[250]", "axi_wdata[251]", "axi_wdata[252]", "axi_wdata[253]", "axi_wdata[254]",
]
reason = "descriptor bits that the interface defines as zero (above the direction bit, between the index and generation fields, and below the valid bit)"

[[allow]]
what = "constant_output"
names = [
  "sch_data[38]", "sch_data[39]", "sch_data[52]", "sch_data[53]", "sch_data[54]",
  "sch_data[55]", "sch_data[56]", "sch_data[57]", "sch_data[58]", "sch_data[59]", "sch_data[60]", "sch_data[61]", "sch_data[62]",
  "sch_data[63]", "rsp_data[38]", "rsp_data[39]", "rsp_data[52]", "rsp_data[53]",
  "rsp_data[54]", "rsp_data[55]", "rsp_data[56]", "rsp_data[57]", "rsp_data[58]", "rsp_data[59]", "rsp_data[60]", "rsp_data[61]",
  "rsp_data[62]", "rsp_data[63]",
]
reason = "resume request bits 39:38 and 63:52, which the request format leaves at zero"

[[allow]]
what = "unread_input"
names = [
  "db_data[16]", "db_data[17]", "db_data[18]", "db_data[19]", "db_data[20]", "db_data[21]", "db_data[22]", "db_data[23]",
  "db_data[24]", "db_data[25]", "db_data[26]", "db_data[27]", "db_data[28]", "db_data[29]", "db_data[30]", "db_data[31]",
  "db_data[32]", "db_data[33]", "db_data[34]", "db_data[35]", "db_data[36]", "db_data[37]", "db_data[38]", "db_data[39]",
  "db_data[40]", "db_data[41]", "db_data[42]", "db_data[43]", "db_data[44]", "db_data[45]", "db_data[46]", "db_data[47]",
  "db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]", "db_data[52]", "db_data[53]", "db_data[54]", "db_data[55]",
  "db_data[56]", "db_data[57]", "db_data[58]", "db_data[59]", "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]",
  "flt_data[157]", "flt_data[158]", "flt_data[159]", "flt_data[160]",
  "flt_data[161]", "flt_data[162]", "flt_data[163]", "flt_data[164]", "flt_data[165]", "flt_data[166]", "flt_data[167]", "flt_data[168]",
  "flt_data[169]", "flt_data[170]", "flt_data[171]", "flt_data[172]", "flt_data[173]", "flt_data[174]", "flt_data[175]", "flt_data[176]",
  "flt_data[177]", "flt_data[178]", "flt_data[179]", "flt_data[180]", "flt_data[181]", "flt_data[182]", "flt_data[183]", "flt_data[184]",
  "flt_data[185]", "flt_data[186]", "flt_data[187]", "flt_data[188]", "flt_data[189]", "flt_data[190]", "flt_data[191]", "reg_addr[0]",
  "reg_addr[1]",
]
reason = "doorbell bits 63:16, fault record bits 191:157 (reserved) and register address bits 1:0 are ignored by the interface"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, are stitched by location after global placement and again in the clock tree's order after the tree; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_q*", "u_regs.acknowledge_q*"]
reason = "request and acknowledge toggles of the register port, each taken through a two-stage pfe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.write_q*", "u_regport.address_q*", "u_regport.write_data_q*", "u_regs.read_data_q*"]
reason = "write flag, address, write data and read data stay in their registers while the toggles travel, and are taken only once the synchronized toggle has changed"
