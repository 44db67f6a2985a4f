# Supply feed points where the chip's M8 straps, at a 40 um pitch, cross the top's M7 straps.
# Written by checks/feed_points.py from build/pme_top/final.def; do not edit.

[power]
sources.VDD = [["M7", 6.168, 20.000], ["M7", 6.168, 60.000], ["M7", 6.168, 100.000], ["M7", 6.168, 140.000], ["M7", 6.168, 180.000], ["M7", 6.168, 220.000], ["M7", 6.168, 260.000], ["M7", 27.768, 20.000], ["M7", 27.768, 60.000], ["M7", 27.768, 100.000], ["M7", 27.768, 140.000], ["M7", 27.768, 180.000], ["M7", 27.768, 220.000], ["M7", 27.768, 260.000], ["M7", 49.368, 20.000], ["M7", 49.368, 60.000], ["M7", 49.368, 100.000], ["M7", 49.368, 140.000], ["M7", 49.368, 180.000], ["M7", 49.368, 220.000], ["M7", 49.368, 260.000], ["M7", 70.968, 20.000], ["M7", 70.968, 60.000], ["M7", 70.968, 100.000], ["M7", 70.968, 140.000], ["M7", 70.968, 180.000], ["M7", 70.968, 220.000], ["M7", 70.968, 260.000], ["M7", 92.568, 20.000], ["M7", 92.568, 60.000], ["M7", 92.568, 100.000], ["M7", 92.568, 140.000], ["M7", 92.568, 180.000], ["M7", 92.568, 220.000], ["M7", 92.568, 260.000], ["M7", 114.168, 20.000], ["M7", 114.168, 60.000], ["M7", 114.168, 100.000], ["M7", 114.168, 140.000], ["M7", 114.168, 180.000], ["M7", 114.168, 220.000], ["M7", 114.168, 260.000], ["M7", 135.768, 20.000], ["M7", 135.768, 60.000], ["M7", 135.768, 100.000], ["M7", 135.768, 140.000], ["M7", 135.768, 180.000], ["M7", 135.768, 220.000], ["M7", 135.768, 260.000], ["M7", 157.368, 20.000], ["M7", 157.368, 60.000], ["M7", 157.368, 100.000], ["M7", 157.368, 140.000], ["M7", 157.368, 180.000], ["M7", 157.368, 220.000], ["M7", 157.368, 260.000], ["M7", 178.968, 20.000], ["M7", 178.968, 60.000], ["M7", 178.968, 100.000], ["M7", 178.968, 140.000], ["M7", 178.968, 180.000], ["M7", 178.968, 220.000], ["M7", 178.968, 260.000], ["M7", 200.568, 20.000], ["M7", 200.568, 60.000], ["M7", 200.568, 100.000], ["M7", 200.568, 140.000], ["M7", 200.568, 180.000], ["M7", 200.568, 220.000], ["M7", 200.568, 260.000], ["M7", 222.168, 20.000], ["M7", 222.168, 60.000], ["M7", 222.168, 100.000], ["M7", 222.168, 140.000], ["M7", 222.168, 180.000], ["M7", 222.168, 220.000], ["M7", 222.168, 260.000], ["M7", 243.768, 20.000], ["M7", 243.768, 60.000], ["M7", 243.768, 100.000], ["M7", 243.768, 140.000], ["M7", 243.768, 180.000], ["M7", 243.768, 220.000], ["M7", 243.768, 260.000], ["M7", 265.368, 20.000], ["M7", 265.368, 60.000], ["M7", 265.368, 100.000], ["M7", 265.368, 140.000], ["M7", 265.368, 180.000], ["M7", 265.368, 220.000], ["M7", 265.368, 260.000], ["M7", 286.968, 20.000], ["M7", 286.968, 60.000], ["M7", 286.968, 100.000], ["M7", 286.968, 140.000], ["M7", 286.968, 180.000], ["M7", 286.968, 220.000], ["M7", 286.968, 260.000], ["M7", 308.568, 20.000], ["M7", 308.568, 60.000], ["M7", 308.568, 100.000], ["M7", 308.568, 140.000], ["M7", 308.568, 180.000], ["M7", 308.568, 220.000], ["M7", 308.568, 260.000], ["M7", 330.168, 20.000], ["M7", 330.168, 60.000], ["M7", 330.168, 100.000], ["M7", 330.168, 140.000], ["M7", 330.168, 180.000], ["M7", 330.168, 220.000], ["M7", 330.168, 260.000], ["M7", 351.768, 20.000], ["M7", 351.768, 60.000], ["M7", 351.768, 100.000], ["M7", 351.768, 140.000], ["M7", 351.768, 180.000], ["M7", 351.768, 220.000], ["M7", 351.768, 260.000], ["M7", 373.368, 20.000], ["M7", 373.368, 60.000], ["M7", 373.368, 100.000], ["M7", 373.368, 140.000], ["M7", 373.368, 180.000], ["M7", 373.368, 220.000], ["M7", 373.368, 260.000], ["M7", 394.968, 20.000], ["M7", 394.968, 60.000], ["M7", 394.968, 100.000], ["M7", 394.968, 140.000], ["M7", 394.968, 180.000], ["M7", 394.968, 220.000], ["M7", 394.968, 260.000]]
sources.VSS = [["M7", 5.080, 20.000], ["M7", 5.080, 60.000], ["M7", 5.080, 100.000], ["M7", 5.080, 140.000], ["M7", 5.080, 180.000], ["M7", 5.080, 220.000], ["M7", 5.080, 260.000], ["M7", 26.680, 20.000], ["M7", 26.680, 60.000], ["M7", 26.680, 100.000], ["M7", 26.680, 140.000], ["M7", 26.680, 180.000], ["M7", 26.680, 220.000], ["M7", 26.680, 260.000], ["M7", 48.280, 20.000], ["M7", 48.280, 60.000], ["M7", 48.280, 100.000], ["M7", 48.280, 140.000], ["M7", 48.280, 180.000], ["M7", 48.280, 220.000], ["M7", 48.280, 260.000], ["M7", 69.880, 20.000], ["M7", 69.880, 60.000], ["M7", 69.880, 100.000], ["M7", 69.880, 140.000], ["M7", 69.880, 180.000], ["M7", 69.880, 220.000], ["M7", 69.880, 260.000], ["M7", 91.480, 20.000], ["M7", 91.480, 60.000], ["M7", 91.480, 100.000], ["M7", 91.480, 140.000], ["M7", 91.480, 180.000], ["M7", 91.480, 220.000], ["M7", 91.480, 260.000], ["M7", 113.080, 20.000], ["M7", 113.080, 60.000], ["M7", 113.080, 100.000], ["M7", 113.080, 140.000], ["M7", 113.080, 180.000], ["M7", 113.080, 220.000], ["M7", 113.080, 260.000], ["M7", 134.680, 20.000], ["M7", 134.680, 60.000], ["M7", 134.680, 100.000], ["M7", 134.680, 140.000], ["M7", 134.680, 180.000], ["M7", 134.680, 220.000], ["M7", 134.680, 260.000], ["M7", 156.280, 20.000], ["M7", 156.280, 60.000], ["M7", 156.280, 100.000], ["M7", 156.280, 140.000], ["M7", 156.280, 180.000], ["M7", 156.280, 220.000], ["M7", 156.280, 260.000], ["M7", 177.880, 20.000], ["M7", 177.880, 60.000], ["M7", 177.880, 100.000], ["M7", 177.880, 140.000], ["M7", 177.880, 180.000], ["M7", 177.880, 220.000], ["M7", 177.880, 260.000], ["M7", 199.480, 20.000], ["M7", 199.480, 60.000], ["M7", 199.480, 100.000], ["M7", 199.480, 140.000], ["M7", 199.480, 180.000], ["M7", 199.480, 220.000], ["M7", 199.480, 260.000], ["M7", 221.080, 20.000], ["M7", 221.080, 60.000], ["M7", 221.080, 100.000], ["M7", 221.080, 140.000], ["M7", 221.080, 180.000], ["M7", 221.080, 220.000], ["M7", 221.080, 260.000], ["M7", 242.680, 20.000], ["M7", 242.680, 60.000], ["M7", 242.680, 100.000], ["M7", 242.680, 140.000], ["M7", 242.680, 180.000], ["M7", 242.680, 220.000], ["M7", 242.680, 260.000], ["M7", 264.280, 20.000], ["M7", 264.280, 60.000], ["M7", 264.280, 100.000], ["M7", 264.280, 140.000], ["M7", 264.280, 180.000], ["M7", 264.280, 220.000], ["M7", 264.280, 260.000], ["M7", 285.880, 20.000], ["M7", 285.880, 60.000], ["M7", 285.880, 100.000], ["M7", 285.880, 140.000], ["M7", 285.880, 180.000], ["M7", 285.880, 220.000], ["M7", 285.880, 260.000], ["M7", 307.480, 20.000], ["M7", 307.480, 60.000], ["M7", 307.480, 100.000], ["M7", 307.480, 140.000], ["M7", 307.480, 180.000], ["M7", 307.480, 220.000], ["M7", 307.480, 260.000], ["M7", 329.080, 20.000], ["M7", 329.080, 60.000], ["M7", 329.080, 100.000], ["M7", 329.080, 140.000], ["M7", 329.080, 180.000], ["M7", 329.080, 220.000], ["M7", 329.080, 260.000], ["M7", 350.680, 20.000], ["M7", 350.680, 60.000], ["M7", 350.680, 100.000], ["M7", 350.680, 140.000], ["M7", 350.680, 180.000], ["M7", 350.680, 220.000], ["M7", 350.680, 260.000], ["M7", 372.280, 20.000], ["M7", 372.280, 60.000], ["M7", 372.280, 100.000], ["M7", 372.280, 140.000], ["M7", 372.280, 180.000], ["M7", 372.280, 220.000], ["M7", 372.280, 260.000], ["M7", 393.880, 20.000], ["M7", 393.880, 60.000], ["M7", 393.880, 100.000], ["M7", 393.880, 140.000], ["M7", 393.880, 180.000], ["M7", 393.880, 220.000], ["M7", 393.880, 260.000]]
