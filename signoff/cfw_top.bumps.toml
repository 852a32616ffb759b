# Supply bumps of the top as sign-off's feed points, written by scripts/bump_sources.tcl (make bumps)
[power]
sources.VDD = [["M9", 23.480, 25.000], ["M9", 125.880, 25.000], ["M9", 228.280, 25.000], ["M9", 330.680, 25.000], ["M9", 420.280, 25.000], ["M9", 522.680, 25.000], ["M9", 625.080, 25.000], ["M9", 74.680, 75.000], ["M9", 177.080, 75.000], ["M9", 279.480, 75.000], ["M9", 369.080, 75.000], ["M9", 471.480, 75.000], ["M9", 573.880, 75.000], ["M9", 676.280, 75.000], ["M9", 23.480, 125.000], ["M9", 125.880, 125.000], ["M9", 228.280, 125.000], ["M9", 330.680, 125.000], ["M9", 420.280, 125.000], ["M9", 522.680, 125.000], ["M9", 625.080, 125.000], ["M9", 74.680, 175.000], ["M9", 177.080, 175.000], ["M9", 279.480, 175.000], ["M9", 369.080, 175.000], ["M9", 471.480, 175.000], ["M9", 573.880, 175.000], ["M9", 676.280, 175.000], ["M9", 23.480, 225.000], ["M9", 125.880, 225.000], ["M9", 228.280, 225.000], ["M9", 330.680, 225.000], ["M9", 420.280, 225.000], ["M9", 522.680, 225.000], ["M9", 625.080, 225.000], ["M9", 74.680, 275.000], ["M9", 177.080, 275.000], ["M9", 279.480, 275.000], ["M9", 369.080, 275.000], ["M9", 471.480, 275.000], ["M9", 573.880, 275.000], ["M9", 676.280, 275.000], ["M9", 23.480, 325.000], ["M9", 125.880, 325.000], ["M9", 228.280, 325.000], ["M9", 330.680, 325.000], ["M9", 420.280, 325.000], ["M9", 522.680, 325.000], ["M9", 625.080, 325.000]]
sources.VSS = [["M9", 71.480, 25.000], ["M9", 173.880, 25.000], ["M9", 276.280, 25.000], ["M9", 378.680, 25.000], ["M9", 481.080, 25.000], ["M9", 570.680, 25.000], ["M9", 673.080, 25.000], ["M9", 20.280, 75.000], ["M9", 122.680, 75.000], ["M9", 225.080, 75.000], ["M9", 327.480, 75.000], ["M9", 429.880, 75.000], ["M9", 519.480, 75.000], ["M9", 621.880, 75.000], ["M9", 71.480, 125.000], ["M9", 173.880, 125.000], ["M9", 276.280, 125.000], ["M9", 378.680, 125.000], ["M9", 481.080, 125.000], ["M9", 570.680, 125.000], ["M9", 673.080, 125.000], ["M9", 20.280, 175.000], ["M9", 122.680, 175.000], ["M9", 225.080, 175.000], ["M9", 327.480, 175.000], ["M9", 429.880, 175.000], ["M9", 519.480, 175.000], ["M9", 621.880, 175.000], ["M9", 71.480, 225.000], ["M9", 173.880, 225.000], ["M9", 276.280, 225.000], ["M9", 378.680, 225.000], ["M9", 481.080, 225.000], ["M9", 570.680, 225.000], ["M9", 673.080, 225.000], ["M9", 20.280, 275.000], ["M9", 122.680, 275.000], ["M9", 225.080, 275.000], ["M9", 327.480, 275.000], ["M9", 429.880, 275.000], ["M9", 519.480, 275.000], ["M9", 621.880, 275.000], ["M9", 71.480, 325.000], ["M9", 173.880, 325.000], ["M9", 276.280, 325.000], ["M9", 378.680, 325.000], ["M9", 481.080, 325.000], ["M9", 570.680, 325.000], ["M9", 673.080, 325.000]]
