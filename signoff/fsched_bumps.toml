# Written by flow/top/bumps.py from the floorplan DEF (make bumps-top). The
# 10 x 5 bumps stand 50 um apart, VDD and VSS alternating, and each
# 20 um pad feeds the M9 straps of its net under it.
[power]
sources.VDD = [
  ["M9", 25.480, 18.073],
  ["M9", 25.480, 24.740],
  ["M9", 25.480, 31.407],
  ["M9", 19.880, 18.073],
  ["M9", 19.880, 24.740],
  ["M9", 19.880, 31.407],
  ["M9", 14.280, 18.073],
  ["M9", 14.280, 24.740],
  ["M9", 14.280, 31.407],
  ["M9", 126.280, 18.073],
  ["M9", 126.280, 24.740],
  ["M9", 126.280, 31.407],
  ["M9", 120.680, 18.073],
  ["M9", 120.680, 24.740],
  ["M9", 120.680, 31.407],
  ["M9", 115.080, 18.073],
  ["M9", 115.080, 24.740],
  ["M9", 115.080, 31.407],
  ["M9", 227.080, 18.073],
  ["M9", 227.080, 24.740],
  ["M9", 227.080, 31.407],
  ["M9", 221.480, 18.073],
  ["M9", 221.480, 24.740],
  ["M9", 221.480, 31.407],
  ["M9", 215.880, 18.073],
  ["M9", 215.880, 24.740],
  ["M9", 215.880, 31.407],
  ["M9", 327.880, 18.073],
  ["M9", 327.880, 24.740],
  ["M9", 327.880, 31.407],
  ["M9", 322.280, 18.073],
  ["M9", 322.280, 24.740],
  ["M9", 322.280, 31.407],
  ["M9", 316.680, 18.073],
  ["M9", 316.680, 24.740],
  ["M9", 316.680, 31.407],
  ["M9", 311.080, 18.073],
  ["M9", 311.080, 24.740],
  ["M9", 311.080, 31.407],
  ["M9", 428.680, 18.073],
  ["M9", 428.680, 24.740],
  ["M9", 428.680, 31.407],
  ["M9", 423.080, 18.073],
  ["M9", 423.080, 24.740],
  ["M9", 423.080, 31.407],
  ["M9", 417.480, 18.073],
  ["M9", 417.480, 24.740],
  ["M9", 417.480, 31.407],
  ["M9", 411.880, 18.073],
  ["M9", 411.880, 24.740],
  ["M9", 411.880, 31.407],
  ["M9", 75.880, 68.073],
  ["M9", 75.880, 74.740],
  ["M9", 75.880, 81.407],
  ["M9", 70.280, 68.073],
  ["M9", 70.280, 74.740],
  ["M9", 70.280, 81.407],
  ["M9", 64.680, 68.073],
  ["M9", 64.680, 74.740],
  ["M9", 64.680, 81.407],
  ["M9", 176.680, 68.073],
  ["M9", 176.680, 74.740],
  ["M9", 176.680, 81.407],
  ["M9", 171.080, 68.073],
  ["M9", 171.080, 74.740],
  ["M9", 171.080, 81.407],
  ["M9", 165.480, 68.073],
  ["M9", 165.480, 74.740],
  ["M9", 165.480, 81.407],
  ["M9", 277.480, 68.073],
  ["M9", 277.480, 74.740],
  ["M9", 277.480, 81.407],
  ["M9", 271.880, 68.073],
  ["M9", 271.880, 74.740],
  ["M9", 271.880, 81.407],
  ["M9", 266.280, 68.073],
  ["M9", 266.280, 74.740],
  ["M9", 266.280, 81.407],
  ["M9", 378.280, 68.073],
  ["M9", 378.280, 74.740],
  ["M9", 378.280, 81.407],
  ["M9", 372.680, 68.073],
  ["M9", 372.680, 74.740],
  ["M9", 372.680, 81.407],
  ["M9", 367.080, 68.073],
  ["M9", 367.080, 74.740],
  ["M9", 367.080, 81.407],
  ["M9", 361.480, 68.073],
  ["M9", 361.480, 74.740],
  ["M9", 361.480, 81.407],
  ["M9", 479.080, 68.073],
  ["M9", 479.080, 74.740],
  ["M9", 479.080, 81.407],
  ["M9", 473.480, 68.073],
  ["M9", 473.480, 74.740],
  ["M9", 473.480, 81.407],
  ["M9", 467.880, 68.073],
  ["M9", 467.880, 74.740],
  ["M9", 467.880, 81.407],
  ["M9", 462.280, 68.073],
  ["M9", 462.280, 74.740],
  ["M9", 462.280, 81.407],
  ["M9", 25.480, 118.073],
  ["M9", 25.480, 124.740],
  ["M9", 25.480, 131.407],
  ["M9", 19.880, 118.073],
  ["M9", 19.880, 124.740],
  ["M9", 19.880, 131.407],
  ["M9", 14.280, 118.073],
  ["M9", 14.280, 124.740],
  ["M9", 14.280, 131.407],
  ["M9", 126.280, 118.073],
  ["M9", 126.280, 124.740],
  ["M9", 126.280, 131.407],
  ["M9", 120.680, 118.073],
  ["M9", 120.680, 124.740],
  ["M9", 120.680, 131.407],
  ["M9", 115.080, 118.073],
  ["M9", 115.080, 124.740],
  ["M9", 115.080, 131.407],
  ["M9", 227.080, 118.073],
  ["M9", 227.080, 124.740],
  ["M9", 227.080, 131.407],
  ["M9", 221.480, 118.073],
  ["M9", 221.480, 124.740],
  ["M9", 221.480, 131.407],
  ["M9", 215.880, 118.073],
  ["M9", 215.880, 124.740],
  ["M9", 215.880, 131.407],
  ["M9", 327.880, 118.073],
  ["M9", 327.880, 124.740],
  ["M9", 327.880, 131.407],
  ["M9", 322.280, 118.073],
  ["M9", 322.280, 124.740],
  ["M9", 322.280, 131.407],
  ["M9", 316.680, 118.073],
  ["M9", 316.680, 124.740],
  ["M9", 316.680, 131.407],
  ["M9", 311.080, 118.073],
  ["M9", 311.080, 124.740],
  ["M9", 311.080, 131.407],
  ["M9", 428.680, 118.073],
  ["M9", 428.680, 124.740],
  ["M9", 428.680, 131.407],
  ["M9", 423.080, 118.073],
  ["M9", 423.080, 124.740],
  ["M9", 423.080, 131.407],
  ["M9", 417.480, 118.073],
  ["M9", 417.480, 124.740],
  ["M9", 417.480, 131.407],
  ["M9", 411.880, 118.073],
  ["M9", 411.880, 124.740],
  ["M9", 411.880, 131.407],
  ["M9", 75.880, 168.073],
  ["M9", 75.880, 174.740],
  ["M9", 75.880, 181.407],
  ["M9", 70.280, 168.073],
  ["M9", 70.280, 174.740],
  ["M9", 70.280, 181.407],
  ["M9", 64.680, 168.073],
  ["M9", 64.680, 174.740],
  ["M9", 64.680, 181.407],
  ["M9", 176.680, 168.073],
  ["M9", 176.680, 174.740],
  ["M9", 176.680, 181.407],
  ["M9", 171.080, 168.073],
  ["M9", 171.080, 174.740],
  ["M9", 171.080, 181.407],
  ["M9", 165.480, 168.073],
  ["M9", 165.480, 174.740],
  ["M9", 165.480, 181.407],
  ["M9", 277.480, 168.073],
  ["M9", 277.480, 174.740],
  ["M9", 277.480, 181.407],
  ["M9", 271.880, 168.073],
  ["M9", 271.880, 174.740],
  ["M9", 271.880, 181.407],
  ["M9", 266.280, 168.073],
  ["M9", 266.280, 174.740],
  ["M9", 266.280, 181.407],
  ["M9", 378.280, 168.073],
  ["M9", 378.280, 174.740],
  ["M9", 378.280, 181.407],
  ["M9", 372.680, 168.073],
  ["M9", 372.680, 174.740],
  ["M9", 372.680, 181.407],
  ["M9", 367.080, 168.073],
  ["M9", 367.080, 174.740],
  ["M9", 367.080, 181.407],
  ["M9", 361.480, 168.073],
  ["M9", 361.480, 174.740],
  ["M9", 361.480, 181.407],
  ["M9", 479.080, 168.073],
  ["M9", 479.080, 174.740],
  ["M9", 479.080, 181.407],
  ["M9", 473.480, 168.073],
  ["M9", 473.480, 174.740],
  ["M9", 473.480, 181.407],
  ["M9", 467.880, 168.073],
  ["M9", 467.880, 174.740],
  ["M9", 467.880, 181.407],
  ["M9", 462.280, 168.073],
  ["M9", 462.280, 174.740],
  ["M9", 462.280, 181.407],
  ["M9", 25.480, 218.073],
  ["M9", 25.480, 224.740],
  ["M9", 25.480, 231.407],
  ["M9", 19.880, 218.073],
  ["M9", 19.880, 224.740],
  ["M9", 19.880, 231.407],
  ["M9", 14.280, 218.073],
  ["M9", 14.280, 224.740],
  ["M9", 14.280, 231.407],
  ["M9", 126.280, 218.073],
  ["M9", 126.280, 224.740],
  ["M9", 126.280, 231.407],
  ["M9", 120.680, 218.073],
  ["M9", 120.680, 224.740],
  ["M9", 120.680, 231.407],
  ["M9", 115.080, 218.073],
  ["M9", 115.080, 224.740],
  ["M9", 115.080, 231.407],
  ["M9", 227.080, 218.073],
  ["M9", 227.080, 224.740],
  ["M9", 227.080, 231.407],
  ["M9", 221.480, 218.073],
  ["M9", 221.480, 224.740],
  ["M9", 221.480, 231.407],
  ["M9", 215.880, 218.073],
  ["M9", 215.880, 224.740],
  ["M9", 215.880, 231.407],
  ["M9", 327.880, 218.073],
  ["M9", 327.880, 224.740],
  ["M9", 327.880, 231.407],
  ["M9", 322.280, 218.073],
  ["M9", 322.280, 224.740],
  ["M9", 322.280, 231.407],
  ["M9", 316.680, 218.073],
  ["M9", 316.680, 224.740],
  ["M9", 316.680, 231.407],
  ["M9", 311.080, 218.073],
  ["M9", 311.080, 224.740],
  ["M9", 311.080, 231.407],
  ["M9", 428.680, 218.073],
  ["M9", 428.680, 224.740],
  ["M9", 428.680, 231.407],
  ["M9", 423.080, 218.073],
  ["M9", 423.080, 224.740],
  ["M9", 423.080, 231.407],
  ["M9", 417.480, 218.073],
  ["M9", 417.480, 224.740],
  ["M9", 417.480, 231.407],
  ["M9", 411.880, 218.073],
  ["M9", 411.880, 224.740],
  ["M9", 411.880, 231.407],
]
sources.VSS = [
  ["M9", 78.680, 18.073],
  ["M9", 78.680, 24.740],
  ["M9", 78.680, 31.407],
  ["M9", 73.080, 18.073],
  ["M9", 73.080, 24.740],
  ["M9", 73.080, 31.407],
  ["M9", 67.480, 18.073],
  ["M9", 67.480, 24.740],
  ["M9", 67.480, 31.407],
  ["M9", 61.880, 18.073],
  ["M9", 61.880, 24.740],
  ["M9", 61.880, 31.407],
  ["M9", 173.880, 18.073],
  ["M9", 173.880, 24.740],
  ["M9", 173.880, 31.407],
  ["M9", 168.280, 18.073],
  ["M9", 168.280, 24.740],
  ["M9", 168.280, 31.407],
  ["M9", 162.680, 18.073],
  ["M9", 162.680, 24.740],
  ["M9", 162.680, 31.407],
  ["M9", 274.680, 18.073],
  ["M9", 274.680, 24.740],
  ["M9", 274.680, 31.407],
  ["M9", 269.080, 18.073],
  ["M9", 269.080, 24.740],
  ["M9", 269.080, 31.407],
  ["M9", 263.480, 18.073],
  ["M9", 263.480, 24.740],
  ["M9", 263.480, 31.407],
  ["M9", 375.480, 18.073],
  ["M9", 375.480, 24.740],
  ["M9", 375.480, 31.407],
  ["M9", 369.880, 18.073],
  ["M9", 369.880, 24.740],
  ["M9", 369.880, 31.407],
  ["M9", 364.280, 18.073],
  ["M9", 364.280, 24.740],
  ["M9", 364.280, 31.407],
  ["M9", 476.280, 18.073],
  ["M9", 476.280, 24.740],
  ["M9", 476.280, 31.407],
  ["M9", 470.680, 18.073],
  ["M9", 470.680, 24.740],
  ["M9", 470.680, 31.407],
  ["M9", 465.080, 18.073],
  ["M9", 465.080, 24.740],
  ["M9", 465.080, 31.407],
  ["M9", 28.280, 68.073],
  ["M9", 28.280, 74.740],
  ["M9", 28.280, 81.407],
  ["M9", 22.680, 68.073],
  ["M9", 22.680, 74.740],
  ["M9", 22.680, 81.407],
  ["M9", 17.080, 68.073],
  ["M9", 17.080, 74.740],
  ["M9", 17.080, 81.407],
  ["M9", 11.480, 68.073],
  ["M9", 11.480, 74.740],
  ["M9", 11.480, 81.407],
  ["M9", 129.080, 68.073],
  ["M9", 129.080, 74.740],
  ["M9", 129.080, 81.407],
  ["M9", 123.480, 68.073],
  ["M9", 123.480, 74.740],
  ["M9", 123.480, 81.407],
  ["M9", 117.880, 68.073],
  ["M9", 117.880, 74.740],
  ["M9", 117.880, 81.407],
  ["M9", 112.280, 68.073],
  ["M9", 112.280, 74.740],
  ["M9", 112.280, 81.407],
  ["M9", 224.280, 68.073],
  ["M9", 224.280, 74.740],
  ["M9", 224.280, 81.407],
  ["M9", 218.680, 68.073],
  ["M9", 218.680, 74.740],
  ["M9", 218.680, 81.407],
  ["M9", 213.080, 68.073],
  ["M9", 213.080, 74.740],
  ["M9", 213.080, 81.407],
  ["M9", 325.080, 68.073],
  ["M9", 325.080, 74.740],
  ["M9", 325.080, 81.407],
  ["M9", 319.480, 68.073],
  ["M9", 319.480, 74.740],
  ["M9", 319.480, 81.407],
  ["M9", 313.880, 68.073],
  ["M9", 313.880, 74.740],
  ["M9", 313.880, 81.407],
  ["M9", 425.880, 68.073],
  ["M9", 425.880, 74.740],
  ["M9", 425.880, 81.407],
  ["M9", 420.280, 68.073],
  ["M9", 420.280, 74.740],
  ["M9", 420.280, 81.407],
  ["M9", 414.680, 68.073],
  ["M9", 414.680, 74.740],
  ["M9", 414.680, 81.407],
  ["M9", 78.680, 118.073],
  ["M9", 78.680, 124.740],
  ["M9", 78.680, 131.407],
  ["M9", 73.080, 118.073],
  ["M9", 73.080, 124.740],
  ["M9", 73.080, 131.407],
  ["M9", 67.480, 118.073],
  ["M9", 67.480, 124.740],
  ["M9", 67.480, 131.407],
  ["M9", 61.880, 118.073],
  ["M9", 61.880, 124.740],
  ["M9", 61.880, 131.407],
  ["M9", 173.880, 118.073],
  ["M9", 173.880, 124.740],
  ["M9", 173.880, 131.407],
  ["M9", 168.280, 118.073],
  ["M9", 168.280, 124.740],
  ["M9", 168.280, 131.407],
  ["M9", 162.680, 118.073],
  ["M9", 162.680, 124.740],
  ["M9", 162.680, 131.407],
  ["M9", 274.680, 118.073],
  ["M9", 274.680, 124.740],
  ["M9", 274.680, 131.407],
  ["M9", 269.080, 118.073],
  ["M9", 269.080, 124.740],
  ["M9", 269.080, 131.407],
  ["M9", 263.480, 118.073],
  ["M9", 263.480, 124.740],
  ["M9", 263.480, 131.407],
  ["M9", 375.480, 118.073],
  ["M9", 375.480, 124.740],
  ["M9", 375.480, 131.407],
  ["M9", 369.880, 118.073],
  ["M9", 369.880, 124.740],
  ["M9", 369.880, 131.407],
  ["M9", 364.280, 118.073],
  ["M9", 364.280, 124.740],
  ["M9", 364.280, 131.407],
  ["M9", 476.280, 118.073],
  ["M9", 476.280, 124.740],
  ["M9", 476.280, 131.407],
  ["M9", 470.680, 118.073],
  ["M9", 470.680, 124.740],
  ["M9", 470.680, 131.407],
  ["M9", 465.080, 118.073],
  ["M9", 465.080, 124.740],
  ["M9", 465.080, 131.407],
  ["M9", 28.280, 168.073],
  ["M9", 28.280, 174.740],
  ["M9", 28.280, 181.407],
  ["M9", 22.680, 168.073],
  ["M9", 22.680, 174.740],
  ["M9", 22.680, 181.407],
  ["M9", 17.080, 168.073],
  ["M9", 17.080, 174.740],
  ["M9", 17.080, 181.407],
  ["M9", 11.480, 168.073],
  ["M9", 11.480, 174.740],
  ["M9", 11.480, 181.407],
  ["M9", 129.080, 168.073],
  ["M9", 129.080, 174.740],
  ["M9", 129.080, 181.407],
  ["M9", 123.480, 168.073],
  ["M9", 123.480, 174.740],
  ["M9", 123.480, 181.407],
  ["M9", 117.880, 168.073],
  ["M9", 117.880, 174.740],
  ["M9", 117.880, 181.407],
  ["M9", 112.280, 168.073],
  ["M9", 112.280, 174.740],
  ["M9", 112.280, 181.407],
  ["M9", 224.280, 168.073],
  ["M9", 224.280, 174.740],
  ["M9", 224.280, 181.407],
  ["M9", 218.680, 168.073],
  ["M9", 218.680, 174.740],
  ["M9", 218.680, 181.407],
  ["M9", 213.080, 168.073],
  ["M9", 213.080, 174.740],
  ["M9", 213.080, 181.407],
  ["M9", 325.080, 168.073],
  ["M9", 325.080, 174.740],
  ["M9", 325.080, 181.407],
  ["M9", 319.480, 168.073],
  ["M9", 319.480, 174.740],
  ["M9", 319.480, 181.407],
  ["M9", 313.880, 168.073],
  ["M9", 313.880, 174.740],
  ["M9", 313.880, 181.407],
  ["M9", 425.880, 168.073],
  ["M9", 425.880, 174.740],
  ["M9", 425.880, 181.407],
  ["M9", 420.280, 168.073],
  ["M9", 420.280, 174.740],
  ["M9", 420.280, 181.407],
  ["M9", 414.680, 168.073],
  ["M9", 414.680, 174.740],
  ["M9", 414.680, 181.407],
  ["M9", 78.680, 218.073],
  ["M9", 78.680, 224.740],
  ["M9", 78.680, 231.407],
  ["M9", 73.080, 218.073],
  ["M9", 73.080, 224.740],
  ["M9", 73.080, 231.407],
  ["M9", 67.480, 218.073],
  ["M9", 67.480, 224.740],
  ["M9", 67.480, 231.407],
  ["M9", 61.880, 218.073],
  ["M9", 61.880, 224.740],
  ["M9", 61.880, 231.407],
  ["M9", 173.880, 218.073],
  ["M9", 173.880, 224.740],
  ["M9", 173.880, 231.407],
  ["M9", 168.280, 218.073],
  ["M9", 168.280, 224.740],
  ["M9", 168.280, 231.407],
  ["M9", 162.680, 218.073],
  ["M9", 162.680, 224.740],
  ["M9", 162.680, 231.407],
  ["M9", 274.680, 218.073],
  ["M9", 274.680, 224.740],
  ["M9", 274.680, 231.407],
  ["M9", 269.080, 218.073],
  ["M9", 269.080, 224.740],
  ["M9", 269.080, 231.407],
  ["M9", 263.480, 218.073],
  ["M9", 263.480, 224.740],
  ["M9", 263.480, 231.407],
  ["M9", 375.480, 218.073],
  ["M9", 375.480, 224.740],
  ["M9", 375.480, 231.407],
  ["M9", 369.880, 218.073],
  ["M9", 369.880, 224.740],
  ["M9", 369.880, 231.407],
  ["M9", 364.280, 218.073],
  ["M9", 364.280, 224.740],
  ["M9", 364.280, 231.407],
  ["M9", 476.280, 218.073],
  ["M9", 476.280, 224.740],
  ["M9", 476.280, 231.407],
  ["M9", 470.680, 218.073],
  ["M9", 470.680, 224.740],
  ["M9", 470.680, 231.407],
  ["M9", 465.080, 218.073],
  ["M9", 465.080, 224.740],
  ["M9", 465.080, 231.407],
]
