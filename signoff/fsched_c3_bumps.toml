# Written by flow/top/bumps.py from the floorplan DEF (make bumps-top). The
# 12 x 6 bumps stand 50 um apart, VDD and VSS alternating, and each
# 20 um pad feeds the M9 straps of its net under it.
[power]
sources.VDD = [
  ["M9", 36.680, 18.993],
  ["M9", 36.680, 25.660],
  ["M9", 36.680, 32.327],
  ["M9", 31.080, 18.993],
  ["M9", 31.080, 25.660],
  ["M9", 31.080, 32.327],
  ["M9", 25.480, 18.993],
  ["M9", 25.480, 25.660],
  ["M9", 25.480, 32.327],
  ["M9", 137.480, 18.993],
  ["M9", 137.480, 25.660],
  ["M9", 137.480, 32.327],
  ["M9", 131.880, 18.993],
  ["M9", 131.880, 25.660],
  ["M9", 131.880, 32.327],
  ["M9", 126.280, 18.993],
  ["M9", 126.280, 25.660],
  ["M9", 126.280, 32.327],
  ["M9", 238.280, 18.993],
  ["M9", 238.280, 25.660],
  ["M9", 238.280, 32.327],
  ["M9", 232.680, 18.993],
  ["M9", 232.680, 25.660],
  ["M9", 232.680, 32.327],
  ["M9", 227.080, 18.993],
  ["M9", 227.080, 25.660],
  ["M9", 227.080, 32.327],
  ["M9", 339.080, 18.993],
  ["M9", 339.080, 25.660],
  ["M9", 339.080, 32.327],
  ["M9", 333.480, 18.993],
  ["M9", 333.480, 25.660],
  ["M9", 333.480, 32.327],
  ["M9", 327.880, 18.993],
  ["M9", 327.880, 25.660],
  ["M9", 327.880, 32.327],
  ["M9", 439.880, 18.993],
  ["M9", 439.880, 25.660],
  ["M9", 439.880, 32.327],
  ["M9", 434.280, 18.993],
  ["M9", 434.280, 25.660],
  ["M9", 434.280, 32.327],
  ["M9", 428.680, 18.993],
  ["M9", 428.680, 25.660],
  ["M9", 428.680, 32.327],
  ["M9", 423.080, 18.993],
  ["M9", 423.080, 25.660],
  ["M9", 423.080, 32.327],
  ["M9", 540.680, 18.993],
  ["M9", 540.680, 25.660],
  ["M9", 540.680, 32.327],
  ["M9", 535.080, 18.993],
  ["M9", 535.080, 25.660],
  ["M9", 535.080, 32.327],
  ["M9", 529.480, 18.993],
  ["M9", 529.480, 25.660],
  ["M9", 529.480, 32.327],
  ["M9", 523.880, 18.993],
  ["M9", 523.880, 25.660],
  ["M9", 523.880, 32.327],
  ["M9", 87.080, 68.993],
  ["M9", 87.080, 75.660],
  ["M9", 87.080, 82.327],
  ["M9", 81.480, 68.993],
  ["M9", 81.480, 75.660],
  ["M9", 81.480, 82.327],
  ["M9", 75.880, 68.993],
  ["M9", 75.880, 75.660],
  ["M9", 75.880, 82.327],
  ["M9", 187.880, 68.993],
  ["M9", 187.880, 75.660],
  ["M9", 187.880, 82.327],
  ["M9", 182.280, 68.993],
  ["M9", 182.280, 75.660],
  ["M9", 182.280, 82.327],
  ["M9", 176.680, 68.993],
  ["M9", 176.680, 75.660],
  ["M9", 176.680, 82.327],
  ["M9", 288.680, 68.993],
  ["M9", 288.680, 75.660],
  ["M9", 288.680, 82.327],
  ["M9", 283.080, 68.993],
  ["M9", 283.080, 75.660],
  ["M9", 283.080, 82.327],
  ["M9", 277.480, 68.993],
  ["M9", 277.480, 75.660],
  ["M9", 277.480, 82.327],
  ["M9", 389.480, 68.993],
  ["M9", 389.480, 75.660],
  ["M9", 389.480, 82.327],
  ["M9", 383.880, 68.993],
  ["M9", 383.880, 75.660],
  ["M9", 383.880, 82.327],
  ["M9", 378.280, 68.993],
  ["M9", 378.280, 75.660],
  ["M9", 378.280, 82.327],
  ["M9", 372.680, 68.993],
  ["M9", 372.680, 75.660],
  ["M9", 372.680, 82.327],
  ["M9", 490.280, 68.993],
  ["M9", 490.280, 75.660],
  ["M9", 490.280, 82.327],
  ["M9", 484.680, 68.993],
  ["M9", 484.680, 75.660],
  ["M9", 484.680, 82.327],
  ["M9", 479.080, 68.993],
  ["M9", 479.080, 75.660],
  ["M9", 479.080, 82.327],
  ["M9", 473.480, 68.993],
  ["M9", 473.480, 75.660],
  ["M9", 473.480, 82.327],
  ["M9", 585.480, 68.993],
  ["M9", 585.480, 75.660],
  ["M9", 585.480, 82.327],
  ["M9", 579.880, 68.993],
  ["M9", 579.880, 75.660],
  ["M9", 579.880, 82.327],
  ["M9", 574.280, 68.993],
  ["M9", 574.280, 75.660],
  ["M9", 574.280, 82.327],
  ["M9", 36.680, 118.993],
  ["M9", 36.680, 125.660],
  ["M9", 36.680, 132.327],
  ["M9", 31.080, 118.993],
  ["M9", 31.080, 125.660],
  ["M9", 31.080, 132.327],
  ["M9", 25.480, 118.993],
  ["M9", 25.480, 125.660],
  ["M9", 25.480, 132.327],
  ["M9", 137.480, 118.993],
  ["M9", 137.480, 125.660],
  ["M9", 137.480, 132.327],
  ["M9", 131.880, 118.993],
  ["M9", 131.880, 125.660],
  ["M9", 131.880, 132.327],
  ["M9", 126.280, 118.993],
  ["M9", 126.280, 125.660],
  ["M9", 126.280, 132.327],
  ["M9", 238.280, 118.993],
  ["M9", 238.280, 125.660],
  ["M9", 238.280, 132.327],
  ["M9", 232.680, 118.993],
  ["M9", 232.680, 125.660],
  ["M9", 232.680, 132.327],
  ["M9", 227.080, 118.993],
  ["M9", 227.080, 125.660],
  ["M9", 227.080, 132.327],
  ["M9", 339.080, 118.993],
  ["M9", 339.080, 125.660],
  ["M9", 339.080, 132.327],
  ["M9", 333.480, 118.993],
  ["M9", 333.480, 125.660],
  ["M9", 333.480, 132.327],
  ["M9", 327.880, 118.993],
  ["M9", 327.880, 125.660],
  ["M9", 327.880, 132.327],
  ["M9", 439.880, 118.993],
  ["M9", 439.880, 125.660],
  ["M9", 439.880, 132.327],
  ["M9", 434.280, 118.993],
  ["M9", 434.280, 125.660],
  ["M9", 434.280, 132.327],
  ["M9", 428.680, 118.993],
  ["M9", 428.680, 125.660],
  ["M9", 428.680, 132.327],
  ["M9", 423.080, 118.993],
  ["M9", 423.080, 125.660],
  ["M9", 423.080, 132.327],
  ["M9", 540.680, 118.993],
  ["M9", 540.680, 125.660],
  ["M9", 540.680, 132.327],
  ["M9", 535.080, 118.993],
  ["M9", 535.080, 125.660],
  ["M9", 535.080, 132.327],
  ["M9", 529.480, 118.993],
  ["M9", 529.480, 125.660],
  ["M9", 529.480, 132.327],
  ["M9", 523.880, 118.993],
  ["M9", 523.880, 125.660],
  ["M9", 523.880, 132.327],
  ["M9", 87.080, 168.993],
  ["M9", 87.080, 175.660],
  ["M9", 87.080, 182.327],
  ["M9", 81.480, 168.993],
  ["M9", 81.480, 175.660],
  ["M9", 81.480, 182.327],
  ["M9", 75.880, 168.993],
  ["M9", 75.880, 175.660],
  ["M9", 75.880, 182.327],
  ["M9", 187.880, 168.993],
  ["M9", 187.880, 175.660],
  ["M9", 187.880, 182.327],
  ["M9", 182.280, 168.993],
  ["M9", 182.280, 175.660],
  ["M9", 182.280, 182.327],
  ["M9", 176.680, 168.993],
  ["M9", 176.680, 175.660],
  ["M9", 176.680, 182.327],
  ["M9", 288.680, 168.993],
  ["M9", 288.680, 175.660],
  ["M9", 288.680, 182.327],
  ["M9", 283.080, 168.993],
  ["M9", 283.080, 175.660],
  ["M9", 283.080, 182.327],
  ["M9", 277.480, 168.993],
  ["M9", 277.480, 175.660],
  ["M9", 277.480, 182.327],
  ["M9", 389.480, 168.993],
  ["M9", 389.480, 175.660],
  ["M9", 389.480, 182.327],
  ["M9", 383.880, 168.993],
  ["M9", 383.880, 175.660],
  ["M9", 383.880, 182.327],
  ["M9", 378.280, 168.993],
  ["M9", 378.280, 175.660],
  ["M9", 378.280, 182.327],
  ["M9", 372.680, 168.993],
  ["M9", 372.680, 175.660],
  ["M9", 372.680, 182.327],
  ["M9", 490.280, 168.993],
  ["M9", 490.280, 175.660],
  ["M9", 490.280, 182.327],
  ["M9", 484.680, 168.993],
  ["M9", 484.680, 175.660],
  ["M9", 484.680, 182.327],
  ["M9", 479.080, 168.993],
  ["M9", 479.080, 175.660],
  ["M9", 479.080, 182.327],
  ["M9", 473.480, 168.993],
  ["M9", 473.480, 175.660],
  ["M9", 473.480, 182.327],
  ["M9", 585.480, 168.993],
  ["M9", 585.480, 175.660],
  ["M9", 585.480, 182.327],
  ["M9", 579.880, 168.993],
  ["M9", 579.880, 175.660],
  ["M9", 579.880, 182.327],
  ["M9", 574.280, 168.993],
  ["M9", 574.280, 175.660],
  ["M9", 574.280, 182.327],
  ["M9", 36.680, 218.993],
  ["M9", 36.680, 225.660],
  ["M9", 36.680, 232.327],
  ["M9", 31.080, 218.993],
  ["M9", 31.080, 225.660],
  ["M9", 31.080, 232.327],
  ["M9", 25.480, 218.993],
  ["M9", 25.480, 225.660],
  ["M9", 25.480, 232.327],
  ["M9", 137.480, 218.993],
  ["M9", 137.480, 225.660],
  ["M9", 137.480, 232.327],
  ["M9", 131.880, 218.993],
  ["M9", 131.880, 225.660],
  ["M9", 131.880, 232.327],
  ["M9", 126.280, 218.993],
  ["M9", 126.280, 225.660],
  ["M9", 126.280, 232.327],
  ["M9", 238.280, 218.993],
  ["M9", 238.280, 225.660],
  ["M9", 238.280, 232.327],
  ["M9", 232.680, 218.993],
  ["M9", 232.680, 225.660],
  ["M9", 232.680, 232.327],
  ["M9", 227.080, 218.993],
  ["M9", 227.080, 225.660],
  ["M9", 227.080, 232.327],
  ["M9", 339.080, 218.993],
  ["M9", 339.080, 225.660],
  ["M9", 339.080, 232.327],
  ["M9", 333.480, 218.993],
  ["M9", 333.480, 225.660],
  ["M9", 333.480, 232.327],
  ["M9", 327.880, 218.993],
  ["M9", 327.880, 225.660],
  ["M9", 327.880, 232.327],
  ["M9", 439.880, 218.993],
  ["M9", 439.880, 225.660],
  ["M9", 439.880, 232.327],
  ["M9", 434.280, 218.993],
  ["M9", 434.280, 225.660],
  ["M9", 434.280, 232.327],
  ["M9", 428.680, 218.993],
  ["M9", 428.680, 225.660],
  ["M9", 428.680, 232.327],
  ["M9", 423.080, 218.993],
  ["M9", 423.080, 225.660],
  ["M9", 423.080, 232.327],
  ["M9", 540.680, 218.993],
  ["M9", 540.680, 225.660],
  ["M9", 540.680, 232.327],
  ["M9", 535.080, 218.993],
  ["M9", 535.080, 225.660],
  ["M9", 535.080, 232.327],
  ["M9", 529.480, 218.993],
  ["M9", 529.480, 225.660],
  ["M9", 529.480, 232.327],
  ["M9", 523.880, 218.993],
  ["M9", 523.880, 225.660],
  ["M9", 523.880, 232.327],
  ["M9", 87.080, 268.993],
  ["M9", 87.080, 275.660],
  ["M9", 87.080, 282.327],
  ["M9", 81.480, 268.993],
  ["M9", 81.480, 275.660],
  ["M9", 81.480, 282.327],
  ["M9", 75.880, 268.993],
  ["M9", 75.880, 275.660],
  ["M9", 75.880, 282.327],
  ["M9", 187.880, 268.993],
  ["M9", 187.880, 275.660],
  ["M9", 187.880, 282.327],
  ["M9", 182.280, 268.993],
  ["M9", 182.280, 275.660],
  ["M9", 182.280, 282.327],
  ["M9", 176.680, 268.993],
  ["M9", 176.680, 275.660],
  ["M9", 176.680, 282.327],
  ["M9", 288.680, 268.993],
  ["M9", 288.680, 275.660],
  ["M9", 288.680, 282.327],
  ["M9", 283.080, 268.993],
  ["M9", 283.080, 275.660],
  ["M9", 283.080, 282.327],
  ["M9", 277.480, 268.993],
  ["M9", 277.480, 275.660],
  ["M9", 277.480, 282.327],
  ["M9", 389.480, 268.993],
  ["M9", 389.480, 275.660],
  ["M9", 389.480, 282.327],
  ["M9", 383.880, 268.993],
  ["M9", 383.880, 275.660],
  ["M9", 383.880, 282.327],
  ["M9", 378.280, 268.993],
  ["M9", 378.280, 275.660],
  ["M9", 378.280, 282.327],
  ["M9", 372.680, 268.993],
  ["M9", 372.680, 275.660],
  ["M9", 372.680, 282.327],
  ["M9", 490.280, 268.993],
  ["M9", 490.280, 275.660],
  ["M9", 490.280, 282.327],
  ["M9", 484.680, 268.993],
  ["M9", 484.680, 275.660],
  ["M9", 484.680, 282.327],
  ["M9", 479.080, 268.993],
  ["M9", 479.080, 275.660],
  ["M9", 479.080, 282.327],
  ["M9", 473.480, 268.993],
  ["M9", 473.480, 275.660],
  ["M9", 473.480, 282.327],
  ["M9", 585.480, 268.993],
  ["M9", 585.480, 275.660],
  ["M9", 585.480, 282.327],
  ["M9", 579.880, 268.993],
  ["M9", 579.880, 275.660],
  ["M9", 579.880, 282.327],
  ["M9", 574.280, 268.993],
  ["M9", 574.280, 275.660],
  ["M9", 574.280, 282.327],
]
sources.VSS = [
  ["M9", 89.880, 18.993],
  ["M9", 89.880, 25.660],
  ["M9", 89.880, 32.327],
  ["M9", 84.280, 18.993],
  ["M9", 84.280, 25.660],
  ["M9", 84.280, 32.327],
  ["M9", 78.680, 18.993],
  ["M9", 78.680, 25.660],
  ["M9", 78.680, 32.327],
  ["M9", 73.080, 18.993],
  ["M9", 73.080, 25.660],
  ["M9", 73.080, 32.327],
  ["M9", 190.680, 18.993],
  ["M9", 190.680, 25.660],
  ["M9", 190.680, 32.327],
  ["M9", 185.080, 18.993],
  ["M9", 185.080, 25.660],
  ["M9", 185.080, 32.327],
  ["M9", 179.480, 18.993],
  ["M9", 179.480, 25.660],
  ["M9", 179.480, 32.327],
  ["M9", 173.880, 18.993],
  ["M9", 173.880, 25.660],
  ["M9", 173.880, 32.327],
  ["M9", 285.880, 18.993],
  ["M9", 285.880, 25.660],
  ["M9", 285.880, 32.327],
  ["M9", 280.280, 18.993],
  ["M9", 280.280, 25.660],
  ["M9", 280.280, 32.327],
  ["M9", 274.680, 18.993],
  ["M9", 274.680, 25.660],
  ["M9", 274.680, 32.327],
  ["M9", 386.680, 18.993],
  ["M9", 386.680, 25.660],
  ["M9", 386.680, 32.327],
  ["M9", 381.080, 18.993],
  ["M9", 381.080, 25.660],
  ["M9", 381.080, 32.327],
  ["M9", 375.480, 18.993],
  ["M9", 375.480, 25.660],
  ["M9", 375.480, 32.327],
  ["M9", 487.480, 18.993],
  ["M9", 487.480, 25.660],
  ["M9", 487.480, 32.327],
  ["M9", 481.880, 18.993],
  ["M9", 481.880, 25.660],
  ["M9", 481.880, 32.327],
  ["M9", 476.280, 18.993],
  ["M9", 476.280, 25.660],
  ["M9", 476.280, 32.327],
  ["M9", 588.280, 18.993],
  ["M9", 588.280, 25.660],
  ["M9", 588.280, 32.327],
  ["M9", 582.680, 18.993],
  ["M9", 582.680, 25.660],
  ["M9", 582.680, 32.327],
  ["M9", 577.080, 18.993],
  ["M9", 577.080, 25.660],
  ["M9", 577.080, 32.327],
  ["M9", 39.480, 68.993],
  ["M9", 39.480, 75.660],
  ["M9", 39.480, 82.327],
  ["M9", 33.880, 68.993],
  ["M9", 33.880, 75.660],
  ["M9", 33.880, 82.327],
  ["M9", 28.280, 68.993],
  ["M9", 28.280, 75.660],
  ["M9", 28.280, 82.327],
  ["M9", 22.680, 68.993],
  ["M9", 22.680, 75.660],
  ["M9", 22.680, 82.327],
  ["M9", 140.280, 68.993],
  ["M9", 140.280, 75.660],
  ["M9", 140.280, 82.327],
  ["M9", 134.680, 68.993],
  ["M9", 134.680, 75.660],
  ["M9", 134.680, 82.327],
  ["M9", 129.080, 68.993],
  ["M9", 129.080, 75.660],
  ["M9", 129.080, 82.327],
  ["M9", 123.480, 68.993],
  ["M9", 123.480, 75.660],
  ["M9", 123.480, 82.327],
  ["M9", 235.480, 68.993],
  ["M9", 235.480, 75.660],
  ["M9", 235.480, 82.327],
  ["M9", 229.880, 68.993],
  ["M9", 229.880, 75.660],
  ["M9", 229.880, 82.327],
  ["M9", 224.280, 68.993],
  ["M9", 224.280, 75.660],
  ["M9", 224.280, 82.327],
  ["M9", 336.280, 68.993],
  ["M9", 336.280, 75.660],
  ["M9", 336.280, 82.327],
  ["M9", 330.680, 68.993],
  ["M9", 330.680, 75.660],
  ["M9", 330.680, 82.327],
  ["M9", 325.080, 68.993],
  ["M9", 325.080, 75.660],
  ["M9", 325.080, 82.327],
  ["M9", 437.080, 68.993],
  ["M9", 437.080, 75.660],
  ["M9", 437.080, 82.327],
  ["M9", 431.480, 68.993],
  ["M9", 431.480, 75.660],
  ["M9", 431.480, 82.327],
  ["M9", 425.880, 68.993],
  ["M9", 425.880, 75.660],
  ["M9", 425.880, 82.327],
  ["M9", 537.880, 68.993],
  ["M9", 537.880, 75.660],
  ["M9", 537.880, 82.327],
  ["M9", 532.280, 68.993],
  ["M9", 532.280, 75.660],
  ["M9", 532.280, 82.327],
  ["M9", 526.680, 68.993],
  ["M9", 526.680, 75.660],
  ["M9", 526.680, 82.327],
  ["M9", 89.880, 118.993],
  ["M9", 89.880, 125.660],
  ["M9", 89.880, 132.327],
  ["M9", 84.280, 118.993],
  ["M9", 84.280, 125.660],
  ["M9", 84.280, 132.327],
  ["M9", 78.680, 118.993],
  ["M9", 78.680, 125.660],
  ["M9", 78.680, 132.327],
  ["M9", 73.080, 118.993],
  ["M9", 73.080, 125.660],
  ["M9", 73.080, 132.327],
  ["M9", 190.680, 118.993],
  ["M9", 190.680, 125.660],
  ["M9", 190.680, 132.327],
  ["M9", 185.080, 118.993],
  ["M9", 185.080, 125.660],
  ["M9", 185.080, 132.327],
  ["M9", 179.480, 118.993],
  ["M9", 179.480, 125.660],
  ["M9", 179.480, 132.327],
  ["M9", 173.880, 118.993],
  ["M9", 173.880, 125.660],
  ["M9", 173.880, 132.327],
  ["M9", 285.880, 118.993],
  ["M9", 285.880, 125.660],
  ["M9", 285.880, 132.327],
  ["M9", 280.280, 118.993],
  ["M9", 280.280, 125.660],
  ["M9", 280.280, 132.327],
  ["M9", 274.680, 118.993],
  ["M9", 274.680, 125.660],
  ["M9", 274.680, 132.327],
  ["M9", 386.680, 118.993],
  ["M9", 386.680, 125.660],
  ["M9", 386.680, 132.327],
  ["M9", 381.080, 118.993],
  ["M9", 381.080, 125.660],
  ["M9", 381.080, 132.327],
  ["M9", 375.480, 118.993],
  ["M9", 375.480, 125.660],
  ["M9", 375.480, 132.327],
  ["M9", 487.480, 118.993],
  ["M9", 487.480, 125.660],
  ["M9", 487.480, 132.327],
  ["M9", 481.880, 118.993],
  ["M9", 481.880, 125.660],
  ["M9", 481.880, 132.327],
  ["M9", 476.280, 118.993],
  ["M9", 476.280, 125.660],
  ["M9", 476.280, 132.327],
  ["M9", 588.280, 118.993],
  ["M9", 588.280, 125.660],
  ["M9", 588.280, 132.327],
  ["M9", 582.680, 118.993],
  ["M9", 582.680, 125.660],
  ["M9", 582.680, 132.327],
  ["M9", 577.080, 118.993],
  ["M9", 577.080, 125.660],
  ["M9", 577.080, 132.327],
  ["M9", 39.480, 168.993],
  ["M9", 39.480, 175.660],
  ["M9", 39.480, 182.327],
  ["M9", 33.880, 168.993],
  ["M9", 33.880, 175.660],
  ["M9", 33.880, 182.327],
  ["M9", 28.280, 168.993],
  ["M9", 28.280, 175.660],
  ["M9", 28.280, 182.327],
  ["M9", 22.680, 168.993],
  ["M9", 22.680, 175.660],
  ["M9", 22.680, 182.327],
  ["M9", 140.280, 168.993],
  ["M9", 140.280, 175.660],
  ["M9", 140.280, 182.327],
  ["M9", 134.680, 168.993],
  ["M9", 134.680, 175.660],
  ["M9", 134.680, 182.327],
  ["M9", 129.080, 168.993],
  ["M9", 129.080, 175.660],
  ["M9", 129.080, 182.327],
  ["M9", 123.480, 168.993],
  ["M9", 123.480, 175.660],
  ["M9", 123.480, 182.327],
  ["M9", 235.480, 168.993],
  ["M9", 235.480, 175.660],
  ["M9", 235.480, 182.327],
  ["M9", 229.880, 168.993],
  ["M9", 229.880, 175.660],
  ["M9", 229.880, 182.327],
  ["M9", 224.280, 168.993],
  ["M9", 224.280, 175.660],
  ["M9", 224.280, 182.327],
  ["M9", 336.280, 168.993],
  ["M9", 336.280, 175.660],
  ["M9", 336.280, 182.327],
  ["M9", 330.680, 168.993],
  ["M9", 330.680, 175.660],
  ["M9", 330.680, 182.327],
  ["M9", 325.080, 168.993],
  ["M9", 325.080, 175.660],
  ["M9", 325.080, 182.327],
  ["M9", 437.080, 168.993],
  ["M9", 437.080, 175.660],
  ["M9", 437.080, 182.327],
  ["M9", 431.480, 168.993],
  ["M9", 431.480, 175.660],
  ["M9", 431.480, 182.327],
  ["M9", 425.880, 168.993],
  ["M9", 425.880, 175.660],
  ["M9", 425.880, 182.327],
  ["M9", 537.880, 168.993],
  ["M9", 537.880, 175.660],
  ["M9", 537.880, 182.327],
  ["M9", 532.280, 168.993],
  ["M9", 532.280, 175.660],
  ["M9", 532.280, 182.327],
  ["M9", 526.680, 168.993],
  ["M9", 526.680, 175.660],
  ["M9", 526.680, 182.327],
  ["M9", 89.880, 218.993],
  ["M9", 89.880, 225.660],
  ["M9", 89.880, 232.327],
  ["M9", 84.280, 218.993],
  ["M9", 84.280, 225.660],
  ["M9", 84.280, 232.327],
  ["M9", 78.680, 218.993],
  ["M9", 78.680, 225.660],
  ["M9", 78.680, 232.327],
  ["M9", 73.080, 218.993],
  ["M9", 73.080, 225.660],
  ["M9", 73.080, 232.327],
  ["M9", 190.680, 218.993],
  ["M9", 190.680, 225.660],
  ["M9", 190.680, 232.327],
  ["M9", 185.080, 218.993],
  ["M9", 185.080, 225.660],
  ["M9", 185.080, 232.327],
  ["M9", 179.480, 218.993],
  ["M9", 179.480, 225.660],
  ["M9", 179.480, 232.327],
  ["M9", 173.880, 218.993],
  ["M9", 173.880, 225.660],
  ["M9", 173.880, 232.327],
  ["M9", 285.880, 218.993],
  ["M9", 285.880, 225.660],
  ["M9", 285.880, 232.327],
  ["M9", 280.280, 218.993],
  ["M9", 280.280, 225.660],
  ["M9", 280.280, 232.327],
  ["M9", 274.680, 218.993],
  ["M9", 274.680, 225.660],
  ["M9", 274.680, 232.327],
  ["M9", 386.680, 218.993],
  ["M9", 386.680, 225.660],
  ["M9", 386.680, 232.327],
  ["M9", 381.080, 218.993],
  ["M9", 381.080, 225.660],
  ["M9", 381.080, 232.327],
  ["M9", 375.480, 218.993],
  ["M9", 375.480, 225.660],
  ["M9", 375.480, 232.327],
  ["M9", 487.480, 218.993],
  ["M9", 487.480, 225.660],
  ["M9", 487.480, 232.327],
  ["M9", 481.880, 218.993],
  ["M9", 481.880, 225.660],
  ["M9", 481.880, 232.327],
  ["M9", 476.280, 218.993],
  ["M9", 476.280, 225.660],
  ["M9", 476.280, 232.327],
  ["M9", 588.280, 218.993],
  ["M9", 588.280, 225.660],
  ["M9", 588.280, 232.327],
  ["M9", 582.680, 218.993],
  ["M9", 582.680, 225.660],
  ["M9", 582.680, 232.327],
  ["M9", 577.080, 218.993],
  ["M9", 577.080, 225.660],
  ["M9", 577.080, 232.327],
  ["M9", 39.480, 268.993],
  ["M9", 39.480, 275.660],
  ["M9", 39.480, 282.327],
  ["M9", 33.880, 268.993],
  ["M9", 33.880, 275.660],
  ["M9", 33.880, 282.327],
  ["M9", 28.280, 268.993],
  ["M9", 28.280, 275.660],
  ["M9", 28.280, 282.327],
  ["M9", 22.680, 268.993],
  ["M9", 22.680, 275.660],
  ["M9", 22.680, 282.327],
  ["M9", 140.280, 268.993],
  ["M9", 140.280, 275.660],
  ["M9", 140.280, 282.327],
  ["M9", 134.680, 268.993],
  ["M9", 134.680, 275.660],
  ["M9", 134.680, 282.327],
  ["M9", 129.080, 268.993],
  ["M9", 129.080, 275.660],
  ["M9", 129.080, 282.327],
  ["M9", 123.480, 268.993],
  ["M9", 123.480, 275.660],
  ["M9", 123.480, 282.327],
  ["M9", 235.480, 268.993],
  ["M9", 235.480, 275.660],
  ["M9", 235.480, 282.327],
  ["M9", 229.880, 268.993],
  ["M9", 229.880, 275.660],
  ["M9", 229.880, 282.327],
  ["M9", 224.280, 268.993],
  ["M9", 224.280, 275.660],
  ["M9", 224.280, 282.327],
  ["M9", 336.280, 268.993],
  ["M9", 336.280, 275.660],
  ["M9", 336.280, 282.327],
  ["M9", 330.680, 268.993],
  ["M9", 330.680, 275.660],
  ["M9", 330.680, 282.327],
  ["M9", 325.080, 268.993],
  ["M9", 325.080, 275.660],
  ["M9", 325.080, 282.327],
  ["M9", 437.080, 268.993],
  ["M9", 437.080, 275.660],
  ["M9", 437.080, 282.327],
  ["M9", 431.480, 268.993],
  ["M9", 431.480, 275.660],
  ["M9", 431.480, 282.327],
  ["M9", 425.880, 268.993],
  ["M9", 425.880, 275.660],
  ["M9", 425.880, 282.327],
  ["M9", 537.880, 268.993],
  ["M9", 537.880, 275.660],
  ["M9", 537.880, 282.327],
  ["M9", 532.280, 268.993],
  ["M9", 532.280, 275.660],
  ["M9", 532.280, 282.327],
  ["M9", 526.680, 268.993],
  ["M9", 526.680, 275.660],
  ["M9", 526.680, 282.327],
]
