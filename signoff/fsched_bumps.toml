# Written by flow/top/bumps.py from the floorplan DEF (make bumps-top). The
# 9 x 4 bumps stand 50 um apart, VDD and VSS alternating, and each
# 20 um pad feeds the M9 straps of its net under it.
[power]
sources.VDD = [
  ["M9", 35.080, 43.073],
  ["M9", 35.080, 49.740],
  ["M9", 35.080, 56.407],
  ["M9", 27.080, 43.073],
  ["M9", 27.080, 49.740],
  ["M9", 27.080, 56.407],
  ["M9", 19.080, 43.073],
  ["M9", 19.080, 49.740],
  ["M9", 19.080, 56.407],
  ["M9", 131.080, 43.073],
  ["M9", 131.080, 49.740],
  ["M9", 131.080, 56.407],
  ["M9", 123.080, 43.073],
  ["M9", 123.080, 49.740],
  ["M9", 123.080, 56.407],
  ["M9", 235.080, 43.073],
  ["M9", 235.080, 49.740],
  ["M9", 235.080, 56.407],
  ["M9", 227.080, 43.073],
  ["M9", 227.080, 49.740],
  ["M9", 227.080, 56.407],
  ["M9", 219.080, 43.073],
  ["M9", 219.080, 49.740],
  ["M9", 219.080, 56.407],
  ["M9", 331.080, 43.073],
  ["M9", 331.080, 49.740],
  ["M9", 331.080, 56.407],
  ["M9", 323.080, 43.073],
  ["M9", 323.080, 49.740],
  ["M9", 323.080, 56.407],
  ["M9", 435.080, 43.073],
  ["M9", 435.080, 49.740],
  ["M9", 435.080, 56.407],
  ["M9", 427.080, 43.073],
  ["M9", 427.080, 49.740],
  ["M9", 427.080, 56.407],
  ["M9", 419.080, 43.073],
  ["M9", 419.080, 49.740],
  ["M9", 419.080, 56.407],
  ["M9", 83.080, 93.073],
  ["M9", 83.080, 99.740],
  ["M9", 83.080, 106.407],
  ["M9", 75.080, 93.073],
  ["M9", 75.080, 99.740],
  ["M9", 75.080, 106.407],
  ["M9", 187.080, 93.073],
  ["M9", 187.080, 99.740],
  ["M9", 187.080, 106.407],
  ["M9", 179.080, 93.073],
  ["M9", 179.080, 99.740],
  ["M9", 179.080, 106.407],
  ["M9", 171.080, 93.073],
  ["M9", 171.080, 99.740],
  ["M9", 171.080, 106.407],
  ["M9", 283.080, 93.073],
  ["M9", 283.080, 99.740],
  ["M9", 283.080, 106.407],
  ["M9", 275.080, 93.073],
  ["M9", 275.080, 99.740],
  ["M9", 275.080, 106.407],
  ["M9", 387.080, 93.073],
  ["M9", 387.080, 99.740],
  ["M9", 387.080, 106.407],
  ["M9", 379.080, 93.073],
  ["M9", 379.080, 99.740],
  ["M9", 379.080, 106.407],
  ["M9", 371.080, 93.073],
  ["M9", 371.080, 99.740],
  ["M9", 371.080, 106.407],
  ["M9", 35.080, 143.073],
  ["M9", 35.080, 149.740],
  ["M9", 35.080, 156.407],
  ["M9", 27.080, 143.073],
  ["M9", 27.080, 149.740],
  ["M9", 27.080, 156.407],
  ["M9", 19.080, 143.073],
  ["M9", 19.080, 149.740],
  ["M9", 19.080, 156.407],
  ["M9", 131.080, 143.073],
  ["M9", 131.080, 149.740],
  ["M9", 131.080, 156.407],
  ["M9", 123.080, 143.073],
  ["M9", 123.080, 149.740],
  ["M9", 123.080, 156.407],
  ["M9", 235.080, 143.073],
  ["M9", 235.080, 149.740],
  ["M9", 235.080, 156.407],
  ["M9", 227.080, 143.073],
  ["M9", 227.080, 149.740],
  ["M9", 227.080, 156.407],
  ["M9", 219.080, 143.073],
  ["M9", 219.080, 149.740],
  ["M9", 219.080, 156.407],
  ["M9", 331.080, 143.073],
  ["M9", 331.080, 149.740],
  ["M9", 331.080, 156.407],
  ["M9", 323.080, 143.073],
  ["M9", 323.080, 149.740],
  ["M9", 323.080, 156.407],
  ["M9", 435.080, 143.073],
  ["M9", 435.080, 149.740],
  ["M9", 435.080, 156.407],
  ["M9", 427.080, 143.073],
  ["M9", 427.080, 149.740],
  ["M9", 427.080, 156.407],
  ["M9", 419.080, 143.073],
  ["M9", 419.080, 149.740],
  ["M9", 419.080, 156.407],
  ["M9", 83.080, 193.073],
  ["M9", 83.080, 199.740],
  ["M9", 83.080, 206.407],
  ["M9", 75.080, 193.073],
  ["M9", 75.080, 199.740],
  ["M9", 75.080, 206.407],
  ["M9", 187.080, 193.073],
  ["M9", 187.080, 199.740],
  ["M9", 187.080, 206.407],
  ["M9", 179.080, 193.073],
  ["M9", 179.080, 199.740],
  ["M9", 179.080, 206.407],
  ["M9", 171.080, 193.073],
  ["M9", 171.080, 199.740],
  ["M9", 171.080, 206.407],
  ["M9", 283.080, 193.073],
  ["M9", 283.080, 199.740],
  ["M9", 283.080, 206.407],
  ["M9", 275.080, 193.073],
  ["M9", 275.080, 199.740],
  ["M9", 275.080, 206.407],
  ["M9", 387.080, 193.073],
  ["M9", 387.080, 199.740],
  ["M9", 387.080, 206.407],
  ["M9", 379.080, 193.073],
  ["M9", 379.080, 199.740],
  ["M9", 379.080, 206.407],
  ["M9", 371.080, 193.073],
  ["M9", 371.080, 199.740],
  ["M9", 371.080, 206.407],
]
sources.VSS = [
  ["M9", 87.080, 43.073],
  ["M9", 87.080, 49.740],
  ["M9", 87.080, 56.407],
  ["M9", 79.080, 43.073],
  ["M9", 79.080, 49.740],
  ["M9", 79.080, 56.407],
  ["M9", 71.080, 43.073],
  ["M9", 71.080, 49.740],
  ["M9", 71.080, 56.407],
  ["M9", 183.080, 43.073],
  ["M9", 183.080, 49.740],
  ["M9", 183.080, 56.407],
  ["M9", 175.080, 43.073],
  ["M9", 175.080, 49.740],
  ["M9", 175.080, 56.407],
  ["M9", 287.080, 43.073],
  ["M9", 287.080, 49.740],
  ["M9", 287.080, 56.407],
  ["M9", 279.080, 43.073],
  ["M9", 279.080, 49.740],
  ["M9", 279.080, 56.407],
  ["M9", 271.080, 43.073],
  ["M9", 271.080, 49.740],
  ["M9", 271.080, 56.407],
  ["M9", 383.080, 43.073],
  ["M9", 383.080, 49.740],
  ["M9", 383.080, 56.407],
  ["M9", 375.080, 43.073],
  ["M9", 375.080, 49.740],
  ["M9", 375.080, 56.407],
  ["M9", 31.080, 93.073],
  ["M9", 31.080, 99.740],
  ["M9", 31.080, 106.407],
  ["M9", 23.080, 93.073],
  ["M9", 23.080, 99.740],
  ["M9", 23.080, 106.407],
  ["M9", 135.080, 93.073],
  ["M9", 135.080, 99.740],
  ["M9", 135.080, 106.407],
  ["M9", 127.080, 93.073],
  ["M9", 127.080, 99.740],
  ["M9", 127.080, 106.407],
  ["M9", 119.080, 93.073],
  ["M9", 119.080, 99.740],
  ["M9", 119.080, 106.407],
  ["M9", 231.080, 93.073],
  ["M9", 231.080, 99.740],
  ["M9", 231.080, 106.407],
  ["M9", 223.080, 93.073],
  ["M9", 223.080, 99.740],
  ["M9", 223.080, 106.407],
  ["M9", 335.080, 93.073],
  ["M9", 335.080, 99.740],
  ["M9", 335.080, 106.407],
  ["M9", 327.080, 93.073],
  ["M9", 327.080, 99.740],
  ["M9", 327.080, 106.407],
  ["M9", 319.080, 93.073],
  ["M9", 319.080, 99.740],
  ["M9", 319.080, 106.407],
  ["M9", 431.080, 93.073],
  ["M9", 431.080, 99.740],
  ["M9", 431.080, 106.407],
  ["M9", 423.080, 93.073],
  ["M9", 423.080, 99.740],
  ["M9", 423.080, 106.407],
  ["M9", 87.080, 143.073],
  ["M9", 87.080, 149.740],
  ["M9", 87.080, 156.407],
  ["M9", 79.080, 143.073],
  ["M9", 79.080, 149.740],
  ["M9", 79.080, 156.407],
  ["M9", 71.080, 143.073],
  ["M9", 71.080, 149.740],
  ["M9", 71.080, 156.407],
  ["M9", 183.080, 143.073],
  ["M9", 183.080, 149.740],
  ["M9", 183.080, 156.407],
  ["M9", 175.080, 143.073],
  ["M9", 175.080, 149.740],
  ["M9", 175.080, 156.407],
  ["M9", 287.080, 143.073],
  ["M9", 287.080, 149.740],
  ["M9", 287.080, 156.407],
  ["M9", 279.080, 143.073],
  ["M9", 279.080, 149.740],
  ["M9", 279.080, 156.407],
  ["M9", 271.080, 143.073],
  ["M9", 271.080, 149.740],
  ["M9", 271.080, 156.407],
  ["M9", 383.080, 143.073],
  ["M9", 383.080, 149.740],
  ["M9", 383.080, 156.407],
  ["M9", 375.080, 143.073],
  ["M9", 375.080, 149.740],
  ["M9", 375.080, 156.407],
  ["M9", 31.080, 193.073],
  ["M9", 31.080, 199.740],
  ["M9", 31.080, 206.407],
  ["M9", 23.080, 193.073],
  ["M9", 23.080, 199.740],
  ["M9", 23.080, 206.407],
  ["M9", 135.080, 193.073],
  ["M9", 135.080, 199.740],
  ["M9", 135.080, 206.407],
  ["M9", 127.080, 193.073],
  ["M9", 127.080, 199.740],
  ["M9", 127.080, 206.407],
  ["M9", 119.080, 193.073],
  ["M9", 119.080, 199.740],
  ["M9", 119.080, 206.407],
  ["M9", 231.080, 193.073],
  ["M9", 231.080, 199.740],
  ["M9", 231.080, 206.407],
  ["M9", 223.080, 193.073],
  ["M9", 223.080, 199.740],
  ["M9", 223.080, 206.407],
  ["M9", 335.080, 193.073],
  ["M9", 335.080, 199.740],
  ["M9", 335.080, 206.407],
  ["M9", 327.080, 193.073],
  ["M9", 327.080, 199.740],
  ["M9", 327.080, 206.407],
  ["M9", 319.080, 193.073],
  ["M9", 319.080, 199.740],
  ["M9", 319.080, 206.407],
  ["M9", 431.080, 193.073],
  ["M9", 431.080, 199.740],
  ["M9", 431.080, 206.407],
  ["M9", 423.080, 193.073],
  ["M9", 423.080, 199.740],
  ["M9", 423.080, 206.407],
]
