# Written by flow/top/bumps.py from the floorplan DEF (make bumps-top). The
# 10 x 5 bumps stand 50 um apart, VDD and VSS alternating, and each
# 20 um pad feeds the M9 straps of its net under it.
[power]
sources.VDD = [
  ["M9", 19.880, 18.073],
  ["M9", 19.880, 24.740],
  ["M9", 19.880, 31.407],
  ["M9", 14.280, 18.073],
  ["M9", 14.280, 24.740],
  ["M9", 14.280, 31.407],
  ["M9", 8.680, 18.073],
  ["M9", 8.680, 24.740],
  ["M9", 8.680, 31.407],
  ["M9", 120.680, 18.073],
  ["M9", 120.680, 24.740],
  ["M9", 120.680, 31.407],
  ["M9", 115.080, 18.073],
  ["M9", 115.080, 24.740],
  ["M9", 115.080, 31.407],
  ["M9", 109.480, 18.073],
  ["M9", 109.480, 24.740],
  ["M9", 109.480, 31.407],
  ["M9", 221.480, 18.073],
  ["M9", 221.480, 24.740],
  ["M9", 221.480, 31.407],
  ["M9", 215.880, 18.073],
  ["M9", 215.880, 24.740],
  ["M9", 215.880, 31.407],
  ["M9", 210.280, 18.073],
  ["M9", 210.280, 24.740],
  ["M9", 210.280, 31.407],
  ["M9", 322.280, 18.073],
  ["M9", 322.280, 24.740],
  ["M9", 322.280, 31.407],
  ["M9", 316.680, 18.073],
  ["M9", 316.680, 24.740],
  ["M9", 316.680, 31.407],
  ["M9", 311.080, 18.073],
  ["M9", 311.080, 24.740],
  ["M9", 311.080, 31.407],
  ["M9", 423.080, 18.073],
  ["M9", 423.080, 24.740],
  ["M9", 423.080, 31.407],
  ["M9", 417.480, 18.073],
  ["M9", 417.480, 24.740],
  ["M9", 417.480, 31.407],
  ["M9", 411.880, 18.073],
  ["M9", 411.880, 24.740],
  ["M9", 411.880, 31.407],
  ["M9", 70.280, 68.073],
  ["M9", 70.280, 74.740],
  ["M9", 70.280, 81.407],
  ["M9", 64.680, 68.073],
  ["M9", 64.680, 74.740],
  ["M9", 64.680, 81.407],
  ["M9", 59.080, 68.073],
  ["M9", 59.080, 74.740],
  ["M9", 59.080, 81.407],
  ["M9", 171.080, 68.073],
  ["M9", 171.080, 74.740],
  ["M9", 171.080, 81.407],
  ["M9", 165.480, 68.073],
  ["M9", 165.480, 74.740],
  ["M9", 165.480, 81.407],
  ["M9", 159.880, 68.073],
  ["M9", 159.880, 74.740],
  ["M9", 159.880, 81.407],
  ["M9", 271.880, 68.073],
  ["M9", 271.880, 74.740],
  ["M9", 271.880, 81.407],
  ["M9", 266.280, 68.073],
  ["M9", 266.280, 74.740],
  ["M9", 266.280, 81.407],
  ["M9", 260.680, 68.073],
  ["M9", 260.680, 74.740],
  ["M9", 260.680, 81.407],
  ["M9", 372.680, 68.073],
  ["M9", 372.680, 74.740],
  ["M9", 372.680, 81.407],
  ["M9", 367.080, 68.073],
  ["M9", 367.080, 74.740],
  ["M9", 367.080, 81.407],
  ["M9", 361.480, 68.073],
  ["M9", 361.480, 74.740],
  ["M9", 361.480, 81.407],
  ["M9", 473.480, 68.073],
  ["M9", 473.480, 74.740],
  ["M9", 473.480, 81.407],
  ["M9", 467.880, 68.073],
  ["M9", 467.880, 74.740],
  ["M9", 467.880, 81.407],
  ["M9", 462.280, 68.073],
  ["M9", 462.280, 74.740],
  ["M9", 462.280, 81.407],
  ["M9", 19.880, 118.073],
  ["M9", 19.880, 124.740],
  ["M9", 19.880, 131.407],
  ["M9", 14.280, 118.073],
  ["M9", 14.280, 124.740],
  ["M9", 14.280, 131.407],
  ["M9", 8.680, 118.073],
  ["M9", 8.680, 124.740],
  ["M9", 8.680, 131.407],
  ["M9", 120.680, 118.073],
  ["M9", 120.680, 124.740],
  ["M9", 120.680, 131.407],
  ["M9", 115.080, 118.073],
  ["M9", 115.080, 124.740],
  ["M9", 115.080, 131.407],
  ["M9", 109.480, 118.073],
  ["M9", 109.480, 124.740],
  ["M9", 109.480, 131.407],
  ["M9", 221.480, 118.073],
  ["M9", 221.480, 124.740],
  ["M9", 221.480, 131.407],
  ["M9", 215.880, 118.073],
  ["M9", 215.880, 124.740],
  ["M9", 215.880, 131.407],
  ["M9", 210.280, 118.073],
  ["M9", 210.280, 124.740],
  ["M9", 210.280, 131.407],
  ["M9", 322.280, 118.073],
  ["M9", 322.280, 124.740],
  ["M9", 322.280, 131.407],
  ["M9", 316.680, 118.073],
  ["M9", 316.680, 124.740],
  ["M9", 316.680, 131.407],
  ["M9", 311.080, 118.073],
  ["M9", 311.080, 124.740],
  ["M9", 311.080, 131.407],
  ["M9", 423.080, 118.073],
  ["M9", 423.080, 124.740],
  ["M9", 423.080, 131.407],
  ["M9", 417.480, 118.073],
  ["M9", 417.480, 124.740],
  ["M9", 417.480, 131.407],
  ["M9", 411.880, 118.073],
  ["M9", 411.880, 124.740],
  ["M9", 411.880, 131.407],
  ["M9", 70.280, 168.073],
  ["M9", 70.280, 174.740],
  ["M9", 70.280, 181.407],
  ["M9", 64.680, 168.073],
  ["M9", 64.680, 174.740],
  ["M9", 64.680, 181.407],
  ["M9", 59.080, 168.073],
  ["M9", 59.080, 174.740],
  ["M9", 59.080, 181.407],
  ["M9", 171.080, 168.073],
  ["M9", 171.080, 174.740],
  ["M9", 171.080, 181.407],
  ["M9", 165.480, 168.073],
  ["M9", 165.480, 174.740],
  ["M9", 165.480, 181.407],
  ["M9", 159.880, 168.073],
  ["M9", 159.880, 174.740],
  ["M9", 159.880, 181.407],
  ["M9", 271.880, 168.073],
  ["M9", 271.880, 174.740],
  ["M9", 271.880, 181.407],
  ["M9", 266.280, 168.073],
  ["M9", 266.280, 174.740],
  ["M9", 266.280, 181.407],
  ["M9", 260.680, 168.073],
  ["M9", 260.680, 174.740],
  ["M9", 260.680, 181.407],
  ["M9", 372.680, 168.073],
  ["M9", 372.680, 174.740],
  ["M9", 372.680, 181.407],
  ["M9", 367.080, 168.073],
  ["M9", 367.080, 174.740],
  ["M9", 367.080, 181.407],
  ["M9", 361.480, 168.073],
  ["M9", 361.480, 174.740],
  ["M9", 361.480, 181.407],
  ["M9", 473.480, 168.073],
  ["M9", 473.480, 174.740],
  ["M9", 473.480, 181.407],
  ["M9", 467.880, 168.073],
  ["M9", 467.880, 174.740],
  ["M9", 467.880, 181.407],
  ["M9", 462.280, 168.073],
  ["M9", 462.280, 174.740],
  ["M9", 462.280, 181.407],
  ["M9", 19.880, 218.073],
  ["M9", 19.880, 224.740],
  ["M9", 19.880, 231.407],
  ["M9", 14.280, 218.073],
  ["M9", 14.280, 224.740],
  ["M9", 14.280, 231.407],
  ["M9", 8.680, 218.073],
  ["M9", 8.680, 224.740],
  ["M9", 8.680, 231.407],
  ["M9", 120.680, 218.073],
  ["M9", 120.680, 224.740],
  ["M9", 120.680, 231.407],
  ["M9", 115.080, 218.073],
  ["M9", 115.080, 224.740],
  ["M9", 115.080, 231.407],
  ["M9", 109.480, 218.073],
  ["M9", 109.480, 224.740],
  ["M9", 109.480, 231.407],
  ["M9", 221.480, 218.073],
  ["M9", 221.480, 224.740],
  ["M9", 221.480, 231.407],
  ["M9", 215.880, 218.073],
  ["M9", 215.880, 224.740],
  ["M9", 215.880, 231.407],
  ["M9", 210.280, 218.073],
  ["M9", 210.280, 224.740],
  ["M9", 210.280, 231.407],
  ["M9", 322.280, 218.073],
  ["M9", 322.280, 224.740],
  ["M9", 322.280, 231.407],
  ["M9", 316.680, 218.073],
  ["M9", 316.680, 224.740],
  ["M9", 316.680, 231.407],
  ["M9", 311.080, 218.073],
  ["M9", 311.080, 224.740],
  ["M9", 311.080, 231.407],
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
  ["M9", 157.080, 18.073],
  ["M9", 157.080, 24.740],
  ["M9", 157.080, 31.407],
  ["M9", 274.680, 18.073],
  ["M9", 274.680, 24.740],
  ["M9", 274.680, 31.407],
  ["M9", 269.080, 18.073],
  ["M9", 269.080, 24.740],
  ["M9", 269.080, 31.407],
  ["M9", 263.480, 18.073],
  ["M9", 263.480, 24.740],
  ["M9", 263.480, 31.407],
  ["M9", 257.880, 18.073],
  ["M9", 257.880, 24.740],
  ["M9", 257.880, 31.407],
  ["M9", 369.880, 18.073],
  ["M9", 369.880, 24.740],
  ["M9", 369.880, 31.407],
  ["M9", 364.280, 18.073],
  ["M9", 364.280, 24.740],
  ["M9", 364.280, 31.407],
  ["M9", 358.680, 18.073],
  ["M9", 358.680, 24.740],
  ["M9", 358.680, 31.407],
  ["M9", 470.680, 18.073],
  ["M9", 470.680, 24.740],
  ["M9", 470.680, 31.407],
  ["M9", 465.080, 18.073],
  ["M9", 465.080, 24.740],
  ["M9", 465.080, 31.407],
  ["M9", 459.480, 18.073],
  ["M9", 459.480, 24.740],
  ["M9", 459.480, 31.407],
  ["M9", 22.680, 68.073],
  ["M9", 22.680, 74.740],
  ["M9", 22.680, 81.407],
  ["M9", 17.080, 68.073],
  ["M9", 17.080, 74.740],
  ["M9", 17.080, 81.407],
  ["M9", 11.480, 68.073],
  ["M9", 11.480, 74.740],
  ["M9", 11.480, 81.407],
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
  ["M9", 207.480, 68.073],
  ["M9", 207.480, 74.740],
  ["M9", 207.480, 81.407],
  ["M9", 325.080, 68.073],
  ["M9", 325.080, 74.740],
  ["M9", 325.080, 81.407],
  ["M9", 319.480, 68.073],
  ["M9", 319.480, 74.740],
  ["M9", 319.480, 81.407],
  ["M9", 313.880, 68.073],
  ["M9", 313.880, 74.740],
  ["M9", 313.880, 81.407],
  ["M9", 308.280, 68.073],
  ["M9", 308.280, 74.740],
  ["M9", 308.280, 81.407],
  ["M9", 420.280, 68.073],
  ["M9", 420.280, 74.740],
  ["M9", 420.280, 81.407],
  ["M9", 414.680, 68.073],
  ["M9", 414.680, 74.740],
  ["M9", 414.680, 81.407],
  ["M9", 409.080, 68.073],
  ["M9", 409.080, 74.740],
  ["M9", 409.080, 81.407],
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
  ["M9", 157.080, 118.073],
  ["M9", 157.080, 124.740],
  ["M9", 157.080, 131.407],
  ["M9", 274.680, 118.073],
  ["M9", 274.680, 124.740],
  ["M9", 274.680, 131.407],
  ["M9", 269.080, 118.073],
  ["M9", 269.080, 124.740],
  ["M9", 269.080, 131.407],
  ["M9", 263.480, 118.073],
  ["M9", 263.480, 124.740],
  ["M9", 263.480, 131.407],
  ["M9", 257.880, 118.073],
  ["M9", 257.880, 124.740],
  ["M9", 257.880, 131.407],
  ["M9", 369.880, 118.073],
  ["M9", 369.880, 124.740],
  ["M9", 369.880, 131.407],
  ["M9", 364.280, 118.073],
  ["M9", 364.280, 124.740],
  ["M9", 364.280, 131.407],
  ["M9", 358.680, 118.073],
  ["M9", 358.680, 124.740],
  ["M9", 358.680, 131.407],
  ["M9", 470.680, 118.073],
  ["M9", 470.680, 124.740],
  ["M9", 470.680, 131.407],
  ["M9", 465.080, 118.073],
  ["M9", 465.080, 124.740],
  ["M9", 465.080, 131.407],
  ["M9", 459.480, 118.073],
  ["M9", 459.480, 124.740],
  ["M9", 459.480, 131.407],
  ["M9", 22.680, 168.073],
  ["M9", 22.680, 174.740],
  ["M9", 22.680, 181.407],
  ["M9", 17.080, 168.073],
  ["M9", 17.080, 174.740],
  ["M9", 17.080, 181.407],
  ["M9", 11.480, 168.073],
  ["M9", 11.480, 174.740],
  ["M9", 11.480, 181.407],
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
  ["M9", 207.480, 168.073],
  ["M9", 207.480, 174.740],
  ["M9", 207.480, 181.407],
  ["M9", 325.080, 168.073],
  ["M9", 325.080, 174.740],
  ["M9", 325.080, 181.407],
  ["M9", 319.480, 168.073],
  ["M9", 319.480, 174.740],
  ["M9", 319.480, 181.407],
  ["M9", 313.880, 168.073],
  ["M9", 313.880, 174.740],
  ["M9", 313.880, 181.407],
  ["M9", 308.280, 168.073],
  ["M9", 308.280, 174.740],
  ["M9", 308.280, 181.407],
  ["M9", 420.280, 168.073],
  ["M9", 420.280, 174.740],
  ["M9", 420.280, 181.407],
  ["M9", 414.680, 168.073],
  ["M9", 414.680, 174.740],
  ["M9", 414.680, 181.407],
  ["M9", 409.080, 168.073],
  ["M9", 409.080, 174.740],
  ["M9", 409.080, 181.407],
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
  ["M9", 157.080, 218.073],
  ["M9", 157.080, 224.740],
  ["M9", 157.080, 231.407],
  ["M9", 274.680, 218.073],
  ["M9", 274.680, 224.740],
  ["M9", 274.680, 231.407],
  ["M9", 269.080, 218.073],
  ["M9", 269.080, 224.740],
  ["M9", 269.080, 231.407],
  ["M9", 263.480, 218.073],
  ["M9", 263.480, 224.740],
  ["M9", 263.480, 231.407],
  ["M9", 257.880, 218.073],
  ["M9", 257.880, 224.740],
  ["M9", 257.880, 231.407],
  ["M9", 369.880, 218.073],
  ["M9", 369.880, 224.740],
  ["M9", 369.880, 231.407],
  ["M9", 364.280, 218.073],
  ["M9", 364.280, 224.740],
  ["M9", 364.280, 231.407],
  ["M9", 358.680, 218.073],
  ["M9", 358.680, 224.740],
  ["M9", 358.680, 231.407],
  ["M9", 470.680, 218.073],
  ["M9", 470.680, 224.740],
  ["M9", 470.680, 231.407],
  ["M9", 465.080, 218.073],
  ["M9", 465.080, 224.740],
  ["M9", 465.080, 231.407],
  ["M9", 459.480, 218.073],
  ["M9", 459.480, 224.740],
  ["M9", 459.480, 231.407],
]
