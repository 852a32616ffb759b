# Supply bumps of the top as sign-off's feed points, written by scripts/bump_sources.tcl (make bumps)
[power]
sources.VDD = [["M9", 16.780, 25.000], ["M9", 116.780, 25.000], ["M9", 216.780, 25.000], ["M9", 316.780, 25.000], ["M9", 416.780, 25.000], ["M9", 516.780, 25.000], ["M9", 616.780, 25.000], ["M9", 66.780, 75.000], ["M9", 166.780, 75.000], ["M9", 266.780, 75.000], ["M9", 366.780, 75.000], ["M9", 466.780, 75.000], ["M9", 566.780, 75.000], ["M9", 666.780, 75.000], ["M9", 16.780, 125.000], ["M9", 116.780, 125.000], ["M9", 216.780, 125.000], ["M9", 316.780, 125.000], ["M9", 416.780, 125.000], ["M9", 516.780, 125.000], ["M9", 616.780, 125.000], ["M9", 66.780, 175.000], ["M9", 166.780, 175.000], ["M9", 266.780, 175.000], ["M9", 366.780, 175.000], ["M9", 466.780, 175.000], ["M9", 566.780, 175.000], ["M9", 666.780, 175.000], ["M9", 16.780, 225.000], ["M9", 116.780, 225.000], ["M9", 216.780, 225.000], ["M9", 316.780, 225.000], ["M9", 416.780, 225.000], ["M9", 516.780, 225.000], ["M9", 616.780, 225.000], ["M9", 66.780, 275.000], ["M9", 166.780, 275.000], ["M9", 266.780, 275.000], ["M9", 366.780, 275.000], ["M9", 466.780, 275.000], ["M9", 566.780, 275.000], ["M9", 666.780, 275.000], ["M9", 16.780, 325.000], ["M9", 116.780, 325.000], ["M9", 216.780, 325.000], ["M9", 316.780, 325.000], ["M9", 416.780, 325.000], ["M9", 516.780, 325.000], ["M9", 616.780, 325.000]]
sources.VSS = [["M9", 63.580, 25.000], ["M9", 163.580, 25.000], ["M9", 263.580, 25.000], ["M9", 363.580, 25.000], ["M9", 463.580, 25.000], ["M9", 563.580, 25.000], ["M9", 663.580, 25.000], ["M9", 13.580, 75.000], ["M9", 113.580, 75.000], ["M9", 213.580, 75.000], ["M9", 313.580, 75.000], ["M9", 413.580, 75.000], ["M9", 513.580, 75.000], ["M9", 613.580, 75.000], ["M9", 63.580, 125.000], ["M9", 163.580, 125.000], ["M9", 263.580, 125.000], ["M9", 363.580, 125.000], ["M9", 463.580, 125.000], ["M9", 563.580, 125.000], ["M9", 663.580, 125.000], ["M9", 13.580, 175.000], ["M9", 113.580, 175.000], ["M9", 213.580, 175.000], ["M9", 313.580, 175.000], ["M9", 413.580, 175.000], ["M9", 513.580, 175.000], ["M9", 613.580, 175.000], ["M9", 63.580, 225.000], ["M9", 163.580, 225.000], ["M9", 263.580, 225.000], ["M9", 363.580, 225.000], ["M9", 463.580, 225.000], ["M9", 563.580, 225.000], ["M9", 663.580, 225.000], ["M9", 13.580, 275.000], ["M9", 113.580, 275.000], ["M9", 213.580, 275.000], ["M9", 313.580, 275.000], ["M9", 413.580, 275.000], ["M9", 513.580, 275.000], ["M9", 613.580, 275.000], ["M9", 63.580, 325.000], ["M9", 163.580, 325.000], ["M9", 263.580, 325.000], ["M9", 363.580, 325.000], ["M9", 463.580, 325.000], ["M9", 563.580, 325.000], ["M9", 663.580, 325.000]]
