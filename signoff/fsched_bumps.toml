# Written by flow/top/bumps.py from the floorplan DEF (make bumps-top). The
# 10 x 5 bumps stand 50 um apart, VDD and VSS alternating, and each
# 20 um pad feeds the M9 straps of its net under it.
[power]
sources.VDD = [
  ["M9", 31.080, 18.073],
  ["M9", 31.080, 24.740],
  ["M9", 31.080, 31.407],
  ["M9", 25.480, 18.073],
  ["M9", 25.480, 24.740],
  ["M9", 25.480, 31.407],
  ["M9", 19.880, 18.073],
  ["M9", 19.880, 24.740],
  ["M9", 19.880, 31.407],
  ["M9", 131.880, 18.073],
  ["M9", 131.880, 24.740],
  ["M9", 131.880, 31.407],
  ["M9", 126.280, 18.073],
  ["M9", 126.280, 24.740],
  ["M9", 126.280, 31.407],
  ["M9", 120.680, 18.073],
  ["M9", 120.680, 24.740],
  ["M9", 120.680, 31.407],
  ["M9", 232.680, 18.073],
  ["M9", 232.680, 24.740],
  ["M9", 232.680, 31.407],
  ["M9", 227.080, 18.073],
  ["M9", 227.080, 24.740],
  ["M9", 227.080, 31.407],
  ["M9", 221.480, 18.073],
  ["M9", 221.480, 24.740],
  ["M9", 221.480, 31.407],
  ["M9", 333.480, 18.073],
  ["M9", 333.480, 24.740],
  ["M9", 333.480, 31.407],
  ["M9", 327.880, 18.073],
  ["M9", 327.880, 24.740],
  ["M9", 327.880, 31.407],
  ["M9", 322.280, 18.073],
  ["M9", 322.280, 24.740],
  ["M9", 322.280, 31.407],
  ["M9", 434.280, 18.073],
  ["M9", 434.280, 24.740],
  ["M9", 434.280, 31.407],
  ["M9", 428.680, 18.073],
  ["M9", 428.680, 24.740],
  ["M9", 428.680, 31.407],
  ["M9", 423.080, 18.073],
  ["M9", 423.080, 24.740],
  ["M9", 423.080, 31.407],
  ["M9", 417.480, 18.073],
  ["M9", 417.480, 24.740],
  ["M9", 417.480, 31.407],
  ["M9", 81.480, 68.073],
  ["M9", 81.480, 74.740],
  ["M9", 81.480, 81.407],
  ["M9", 75.880, 68.073],
  ["M9", 75.880, 74.740],
  ["M9", 75.880, 81.407],
  ["M9", 70.280, 68.073],
  ["M9", 70.280, 74.740],
  ["M9", 70.280, 81.407],
  ["M9", 182.280, 68.073],
  ["M9", 182.280, 74.740],
  ["M9", 182.280, 81.407],
  ["M9", 176.680, 68.073],
  ["M9", 176.680, 74.740],
  ["M9", 176.680, 81.407],
  ["M9", 171.080, 68.073],
  ["M9", 171.080, 74.740],
  ["M9", 171.080, 81.407],
  ["M9", 283.080, 68.073],
  ["M9", 283.080, 74.740],
  ["M9", 283.080, 81.407],
  ["M9", 277.480, 68.073],
  ["M9", 277.480, 74.740],
  ["M9", 277.480, 81.407],
  ["M9", 271.880, 68.073],
  ["M9", 271.880, 74.740],
  ["M9", 271.880, 81.407],
  ["M9", 383.880, 68.073],
  ["M9", 383.880, 74.740],
  ["M9", 383.880, 81.407],
  ["M9", 378.280, 68.073],
  ["M9", 378.280, 74.740],
  ["M9", 378.280, 81.407],
  ["M9", 372.680, 68.073],
  ["M9", 372.680, 74.740],
  ["M9", 372.680, 81.407],
  ["M9", 367.080, 68.073],
  ["M9", 367.080, 74.740],
  ["M9", 367.080, 81.407],
  ["M9", 484.680, 68.073],
  ["M9", 484.680, 74.740],
  ["M9", 484.680, 81.407],
  ["M9", 479.080, 68.073],
  ["M9", 479.080, 74.740],
  ["M9", 479.080, 81.407],
  ["M9", 473.480, 68.073],
  ["M9", 473.480, 74.740],
  ["M9", 473.480, 81.407],
  ["M9", 467.880, 68.073],
  ["M9", 467.880, 74.740],
  ["M9", 467.880, 81.407],
  ["M9", 31.080, 118.073],
  ["M9", 31.080, 124.740],
  ["M9", 31.080, 131.407],
  ["M9", 25.480, 118.073],
  ["M9", 25.480, 124.740],
  ["M9", 25.480, 131.407],
  ["M9", 19.880, 118.073],
  ["M9", 19.880, 124.740],
  ["M9", 19.880, 131.407],
  ["M9", 131.880, 118.073],
  ["M9", 131.880, 124.740],
  ["M9", 131.880, 131.407],
  ["M9", 126.280, 118.073],
  ["M9", 126.280, 124.740],
  ["M9", 126.280, 131.407],
  ["M9", 120.680, 118.073],
  ["M9", 120.680, 124.740],
  ["M9", 120.680, 131.407],
  ["M9", 232.680, 118.073],
  ["M9", 232.680, 124.740],
  ["M9", 232.680, 131.407],
  ["M9", 227.080, 118.073],
  ["M9", 227.080, 124.740],
  ["M9", 227.080, 131.407],
  ["M9", 221.480, 118.073],
  ["M9", 221.480, 124.740],
  ["M9", 221.480, 131.407],
  ["M9", 333.480, 118.073],
  ["M9", 333.480, 124.740],
  ["M9", 333.480, 131.407],
  ["M9", 327.880, 118.073],
  ["M9", 327.880, 124.740],
  ["M9", 327.880, 131.407],
  ["M9", 322.280, 118.073],
  ["M9", 322.280, 124.740],
  ["M9", 322.280, 131.407],
  ["M9", 434.280, 118.073],
  ["M9", 434.280, 124.740],
  ["M9", 434.280, 131.407],
  ["M9", 428.680, 118.073],
  ["M9", 428.680, 124.740],
  ["M9", 428.680, 131.407],
  ["M9", 423.080, 118.073],
  ["M9", 423.080, 124.740],
  ["M9", 423.080, 131.407],
  ["M9", 417.480, 118.073],
  ["M9", 417.480, 124.740],
  ["M9", 417.480, 131.407],
  ["M9", 81.480, 168.073],
  ["M9", 81.480, 174.740],
  ["M9", 81.480, 181.407],
  ["M9", 75.880, 168.073],
  ["M9", 75.880, 174.740],
  ["M9", 75.880, 181.407],
  ["M9", 70.280, 168.073],
  ["M9", 70.280, 174.740],
  ["M9", 70.280, 181.407],
  ["M9", 182.280, 168.073],
  ["M9", 182.280, 174.740],
  ["M9", 182.280, 181.407],
  ["M9", 176.680, 168.073],
  ["M9", 176.680, 174.740],
  ["M9", 176.680, 181.407],
  ["M9", 171.080, 168.073],
  ["M9", 171.080, 174.740],
  ["M9", 171.080, 181.407],
  ["M9", 283.080, 168.073],
  ["M9", 283.080, 174.740],
  ["M9", 283.080, 181.407],
  ["M9", 277.480, 168.073],
  ["M9", 277.480, 174.740],
  ["M9", 277.480, 181.407],
  ["M9", 271.880, 168.073],
  ["M9", 271.880, 174.740],
  ["M9", 271.880, 181.407],
  ["M9", 383.880, 168.073],
  ["M9", 383.880, 174.740],
  ["M9", 383.880, 181.407],
  ["M9", 378.280, 168.073],
  ["M9", 378.280, 174.740],
  ["M9", 378.280, 181.407],
  ["M9", 372.680, 168.073],
  ["M9", 372.680, 174.740],
  ["M9", 372.680, 181.407],
  ["M9", 367.080, 168.073],
  ["M9", 367.080, 174.740],
  ["M9", 367.080, 181.407],
  ["M9", 484.680, 168.073],
  ["M9", 484.680, 174.740],
  ["M9", 484.680, 181.407],
  ["M9", 479.080, 168.073],
  ["M9", 479.080, 174.740],
  ["M9", 479.080, 181.407],
  ["M9", 473.480, 168.073],
  ["M9", 473.480, 174.740],
  ["M9", 473.480, 181.407],
  ["M9", 467.880, 168.073],
  ["M9", 467.880, 174.740],
  ["M9", 467.880, 181.407],
  ["M9", 31.080, 218.073],
  ["M9", 31.080, 224.740],
  ["M9", 31.080, 231.407],
  ["M9", 25.480, 218.073],
  ["M9", 25.480, 224.740],
  ["M9", 25.480, 231.407],
  ["M9", 19.880, 218.073],
  ["M9", 19.880, 224.740],
  ["M9", 19.880, 231.407],
  ["M9", 131.880, 218.073],
  ["M9", 131.880, 224.740],
  ["M9", 131.880, 231.407],
  ["M9", 126.280, 218.073],
  ["M9", 126.280, 224.740],
  ["M9", 126.280, 231.407],
  ["M9", 120.680, 218.073],
  ["M9", 120.680, 224.740],
  ["M9", 120.680, 231.407],
  ["M9", 232.680, 218.073],
  ["M9", 232.680, 224.740],
  ["M9", 232.680, 231.407],
  ["M9", 227.080, 218.073],
  ["M9", 227.080, 224.740],
  ["M9", 227.080, 231.407],
  ["M9", 221.480, 218.073],
  ["M9", 221.480, 224.740],
  ["M9", 221.480, 231.407],
  ["M9", 333.480, 218.073],
  ["M9", 333.480, 224.740],
  ["M9", 333.480, 231.407],
  ["M9", 327.880, 218.073],
  ["M9", 327.880, 224.740],
  ["M9", 327.880, 231.407],
  ["M9", 322.280, 218.073],
  ["M9", 322.280, 224.740],
  ["M9", 322.280, 231.407],
  ["M9", 434.280, 218.073],
  ["M9", 434.280, 224.740],
  ["M9", 434.280, 231.407],
  ["M9", 428.680, 218.073],
  ["M9", 428.680, 224.740],
  ["M9", 428.680, 231.407],
  ["M9", 423.080, 218.073],
  ["M9", 423.080, 224.740],
  ["M9", 423.080, 231.407],
  ["M9", 417.480, 218.073],
  ["M9", 417.480, 224.740],
  ["M9", 417.480, 231.407],
]
sources.VSS = [
  ["M9", 84.280, 18.073],
  ["M9", 84.280, 24.740],
  ["M9", 84.280, 31.407],
  ["M9", 78.680, 18.073],
  ["M9", 78.680, 24.740],
  ["M9", 78.680, 31.407],
  ["M9", 73.080, 18.073],
  ["M9", 73.080, 24.740],
  ["M9", 73.080, 31.407],
  ["M9", 67.480, 18.073],
  ["M9", 67.480, 24.740],
  ["M9", 67.480, 31.407],
  ["M9", 185.080, 18.073],
  ["M9", 185.080, 24.740],
  ["M9", 185.080, 31.407],
  ["M9", 179.480, 18.073],
  ["M9", 179.480, 24.740],
  ["M9", 179.480, 31.407],
  ["M9", 173.880, 18.073],
  ["M9", 173.880, 24.740],
  ["M9", 173.880, 31.407],
  ["M9", 168.280, 18.073],
  ["M9", 168.280, 24.740],
  ["M9", 168.280, 31.407],
  ["M9", 280.280, 18.073],
  ["M9", 280.280, 24.740],
  ["M9", 280.280, 31.407],
  ["M9", 274.680, 18.073],
  ["M9", 274.680, 24.740],
  ["M9", 274.680, 31.407],
  ["M9", 269.080, 18.073],
  ["M9", 269.080, 24.740],
  ["M9", 269.080, 31.407],
  ["M9", 381.080, 18.073],
  ["M9", 381.080, 24.740],
  ["M9", 381.080, 31.407],
  ["M9", 375.480, 18.073],
  ["M9", 375.480, 24.740],
  ["M9", 375.480, 31.407],
  ["M9", 369.880, 18.073],
  ["M9", 369.880, 24.740],
  ["M9", 369.880, 31.407],
  ["M9", 481.880, 18.073],
  ["M9", 481.880, 24.740],
  ["M9", 481.880, 31.407],
  ["M9", 476.280, 18.073],
  ["M9", 476.280, 24.740],
  ["M9", 476.280, 31.407],
  ["M9", 470.680, 18.073],
  ["M9", 470.680, 24.740],
  ["M9", 470.680, 31.407],
  ["M9", 33.880, 68.073],
  ["M9", 33.880, 74.740],
  ["M9", 33.880, 81.407],
  ["M9", 28.280, 68.073],
  ["M9", 28.280, 74.740],
  ["M9", 28.280, 81.407],
  ["M9", 22.680, 68.073],
  ["M9", 22.680, 74.740],
  ["M9", 22.680, 81.407],
  ["M9", 17.080, 68.073],
  ["M9", 17.080, 74.740],
  ["M9", 17.080, 81.407],
  ["M9", 134.680, 68.073],
  ["M9", 134.680, 74.740],
  ["M9", 134.680, 81.407],
  ["M9", 129.080, 68.073],
  ["M9", 129.080, 74.740],
  ["M9", 129.080, 81.407],
  ["M9", 123.480, 68.073],
  ["M9", 123.480, 74.740],
  ["M9", 123.480, 81.407],
  ["M9", 117.880, 68.073],
  ["M9", 117.880, 74.740],
  ["M9", 117.880, 81.407],
  ["M9", 229.880, 68.073],
  ["M9", 229.880, 74.740],
  ["M9", 229.880, 81.407],
  ["M9", 224.280, 68.073],
  ["M9", 224.280, 74.740],
  ["M9", 224.280, 81.407],
  ["M9", 218.680, 68.073],
  ["M9", 218.680, 74.740],
  ["M9", 218.680, 81.407],
  ["M9", 330.680, 68.073],
  ["M9", 330.680, 74.740],
  ["M9", 330.680, 81.407],
  ["M9", 325.080, 68.073],
  ["M9", 325.080, 74.740],
  ["M9", 325.080, 81.407],
  ["M9", 319.480, 68.073],
  ["M9", 319.480, 74.740],
  ["M9", 319.480, 81.407],
  ["M9", 431.480, 68.073],
  ["M9", 431.480, 74.740],
  ["M9", 431.480, 81.407],
  ["M9", 425.880, 68.073],
  ["M9", 425.880, 74.740],
  ["M9", 425.880, 81.407],
  ["M9", 420.280, 68.073],
  ["M9", 420.280, 74.740],
  ["M9", 420.280, 81.407],
  ["M9", 84.280, 118.073],
  ["M9", 84.280, 124.740],
  ["M9", 84.280, 131.407],
  ["M9", 78.680, 118.073],
  ["M9", 78.680, 124.740],
  ["M9", 78.680, 131.407],
  ["M9", 73.080, 118.073],
  ["M9", 73.080, 124.740],
  ["M9", 73.080, 131.407],
  ["M9", 67.480, 118.073],
  ["M9", 67.480, 124.740],
  ["M9", 67.480, 131.407],
  ["M9", 185.080, 118.073],
  ["M9", 185.080, 124.740],
  ["M9", 185.080, 131.407],
  ["M9", 179.480, 118.073],
  ["M9", 179.480, 124.740],
  ["M9", 179.480, 131.407],
  ["M9", 173.880, 118.073],
  ["M9", 173.880, 124.740],
  ["M9", 173.880, 131.407],
  ["M9", 168.280, 118.073],
  ["M9", 168.280, 124.740],
  ["M9", 168.280, 131.407],
  ["M9", 280.280, 118.073],
  ["M9", 280.280, 124.740],
  ["M9", 280.280, 131.407],
  ["M9", 274.680, 118.073],
  ["M9", 274.680, 124.740],
  ["M9", 274.680, 131.407],
  ["M9", 269.080, 118.073],
  ["M9", 269.080, 124.740],
  ["M9", 269.080, 131.407],
  ["M9", 381.080, 118.073],
  ["M9", 381.080, 124.740],
  ["M9", 381.080, 131.407],
  ["M9", 375.480, 118.073],
  ["M9", 375.480, 124.740],
  ["M9", 375.480, 131.407],
  ["M9", 369.880, 118.073],
  ["M9", 369.880, 124.740],
  ["M9", 369.880, 131.407],
  ["M9", 481.880, 118.073],
  ["M9", 481.880, 124.740],
  ["M9", 481.880, 131.407],
  ["M9", 476.280, 118.073],
  ["M9", 476.280, 124.740],
  ["M9", 476.280, 131.407],
  ["M9", 470.680, 118.073],
  ["M9", 470.680, 124.740],
  ["M9", 470.680, 131.407],
  ["M9", 33.880, 168.073],
  ["M9", 33.880, 174.740],
  ["M9", 33.880, 181.407],
  ["M9", 28.280, 168.073],
  ["M9", 28.280, 174.740],
  ["M9", 28.280, 181.407],
  ["M9", 22.680, 168.073],
  ["M9", 22.680, 174.740],
  ["M9", 22.680, 181.407],
  ["M9", 17.080, 168.073],
  ["M9", 17.080, 174.740],
  ["M9", 17.080, 181.407],
  ["M9", 134.680, 168.073],
  ["M9", 134.680, 174.740],
  ["M9", 134.680, 181.407],
  ["M9", 129.080, 168.073],
  ["M9", 129.080, 174.740],
  ["M9", 129.080, 181.407],
  ["M9", 123.480, 168.073],
  ["M9", 123.480, 174.740],
  ["M9", 123.480, 181.407],
  ["M9", 117.880, 168.073],
  ["M9", 117.880, 174.740],
  ["M9", 117.880, 181.407],
  ["M9", 229.880, 168.073],
  ["M9", 229.880, 174.740],
  ["M9", 229.880, 181.407],
  ["M9", 224.280, 168.073],
  ["M9", 224.280, 174.740],
  ["M9", 224.280, 181.407],
  ["M9", 218.680, 168.073],
  ["M9", 218.680, 174.740],
  ["M9", 218.680, 181.407],
  ["M9", 330.680, 168.073],
  ["M9", 330.680, 174.740],
  ["M9", 330.680, 181.407],
  ["M9", 325.080, 168.073],
  ["M9", 325.080, 174.740],
  ["M9", 325.080, 181.407],
  ["M9", 319.480, 168.073],
  ["M9", 319.480, 174.740],
  ["M9", 319.480, 181.407],
  ["M9", 431.480, 168.073],
  ["M9", 431.480, 174.740],
  ["M9", 431.480, 181.407],
  ["M9", 425.880, 168.073],
  ["M9", 425.880, 174.740],
  ["M9", 425.880, 181.407],
  ["M9", 420.280, 168.073],
  ["M9", 420.280, 174.740],
  ["M9", 420.280, 181.407],
  ["M9", 84.280, 218.073],
  ["M9", 84.280, 224.740],
  ["M9", 84.280, 231.407],
  ["M9", 78.680, 218.073],
  ["M9", 78.680, 224.740],
  ["M9", 78.680, 231.407],
  ["M9", 73.080, 218.073],
  ["M9", 73.080, 224.740],
  ["M9", 73.080, 231.407],
  ["M9", 67.480, 218.073],
  ["M9", 67.480, 224.740],
  ["M9", 67.480, 231.407],
  ["M9", 185.080, 218.073],
  ["M9", 185.080, 224.740],
  ["M9", 185.080, 231.407],
  ["M9", 179.480, 218.073],
  ["M9", 179.480, 224.740],
  ["M9", 179.480, 231.407],
  ["M9", 173.880, 218.073],
  ["M9", 173.880, 224.740],
  ["M9", 173.880, 231.407],
  ["M9", 168.280, 218.073],
  ["M9", 168.280, 224.740],
  ["M9", 168.280, 231.407],
  ["M9", 280.280, 218.073],
  ["M9", 280.280, 224.740],
  ["M9", 280.280, 231.407],
  ["M9", 274.680, 218.073],
  ["M9", 274.680, 224.740],
  ["M9", 274.680, 231.407],
  ["M9", 269.080, 218.073],
  ["M9", 269.080, 224.740],
  ["M9", 269.080, 231.407],
  ["M9", 381.080, 218.073],
  ["M9", 381.080, 224.740],
  ["M9", 381.080, 231.407],
  ["M9", 375.480, 218.073],
  ["M9", 375.480, 224.740],
  ["M9", 375.480, 231.407],
  ["M9", 369.880, 218.073],
  ["M9", 369.880, 224.740],
  ["M9", 369.880, 231.407],
  ["M9", 481.880, 218.073],
  ["M9", 481.880, 224.740],
  ["M9", 481.880, 231.407],
  ["M9", 476.280, 218.073],
  ["M9", 476.280, 224.740],
  ["M9", 476.280, 231.407],
  ["M9", 470.680, 218.073],
  ["M9", 470.680, 224.740],
  ["M9", 470.680, 231.407],
]
