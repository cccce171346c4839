# Feed points of the top's supplies for the drop analysis, written by
# scripts/top_power_sources.py from the top's power grid; do not edit.
# VDD and VSS bumps of 16 um pads on a 50 um grid each, half a pitch
# apart, over a die of 534.708 by 545.130 um.
[power]
sources.VDD = [["M9", 30.280, 17.000], ["M9", 30.280, 25.000], ["M9", 30.280, 33.000], ["M9", 24.136, 17.000], ["M9", 24.136, 25.000], ["M9", 24.136, 33.000], ["M9", 17.992, 17.000], ["M9", 17.992, 25.000], ["M9", 17.992, 33.000], ["M9", 79.432, 17.000], ["M9", 79.432, 25.000], ["M9", 79.432, 33.000], ["M9", 73.288, 17.000], ["M9", 73.288, 25.000], ["M9", 73.288, 33.000], ["M9", 67.144, 17.000], ["M9", 67.144, 25.000], ["M9", 67.144, 33.000], ["M9", 128.584, 17.000], ["M9", 128.584, 25.000], ["M9", 128.584, 33.000], ["M9", 122.440, 17.000], ["M9", 122.440, 25.000], ["M9", 122.440, 33.000], ["M9", 177.736, 17.000], ["M9", 177.736, 25.000], ["M9", 177.736, 33.000], ["M9", 171.592, 17.000], ["M9", 171.592, 25.000], ["M9", 171.592, 33.000], ["M9", 226.888, 17.000], ["M9", 226.888, 25.000], ["M9", 226.888, 33.000], ["M9", 220.744, 17.000], ["M9", 220.744, 25.000], ["M9", 220.744, 33.000], ["M9", 282.184, 17.000], ["M9", 282.184, 25.000], ["M9", 282.184, 33.000], ["M9", 276.040, 17.000], ["M9", 276.040, 25.000], ["M9", 276.040, 33.000], ["M9", 269.896, 17.000], ["M9", 269.896, 25.000], ["M9", 269.896, 33.000], ["M9", 331.336, 17.000], ["M9", 331.336, 25.000], ["M9", 331.336, 33.000], ["M9", 325.192, 17.000], ["M9", 325.192, 25.000], ["M9", 325.192, 33.000], ["M9", 319.048, 17.000], ["M9", 319.048, 25.000], ["M9", 319.048, 33.000], ["M9", 380.488, 17.000], ["M9", 380.488, 25.000], ["M9", 380.488, 33.000], ["M9", 374.344, 17.000], ["M9", 374.344, 25.000], ["M9", 374.344, 33.000], ["M9", 368.200, 17.000], ["M9", 368.200, 25.000], ["M9", 368.200, 33.000], ["M9", 429.640, 17.000], ["M9", 429.640, 25.000], ["M9", 429.640, 33.000], ["M9", 423.496, 17.000], ["M9", 423.496, 25.000], ["M9", 423.496, 33.000], ["M9", 417.352, 17.000], ["M9", 417.352, 25.000], ["M9", 417.352, 33.000], ["M9", 478.792, 17.000], ["M9", 478.792, 25.000], ["M9", 478.792, 33.000], ["M9", 472.648, 17.000], ["M9", 472.648, 25.000], ["M9", 472.648, 33.000], ["M9", 527.944, 17.000], ["M9", 527.944, 25.000], ["M9", 527.944, 33.000], ["M9", 521.800, 17.000], ["M9", 521.800, 25.000], ["M9", 521.800, 33.000], ["M9", 30.280, 67.000], ["M9", 30.280, 75.000], ["M9", 30.280, 83.000], ["M9", 24.136, 67.000], ["M9", 24.136, 75.000], ["M9", 24.136, 83.000], ["M9", 17.992, 67.000], ["M9", 17.992, 75.000], ["M9", 17.992, 83.000], ["M9", 79.432, 67.000], ["M9", 79.432, 75.000], ["M9", 79.432, 83.000], ["M9", 73.288, 67.000], ["M9", 73.288, 75.000], ["M9", 73.288, 83.000], ["M9", 67.144, 67.000], ["M9", 67.144, 75.000], ["M9", 67.144, 83.000], ["M9", 128.584, 67.000], ["M9", 128.584, 75.000], ["M9", 128.584, 83.000], ["M9", 122.440, 67.000], ["M9", 122.440, 75.000], ["M9", 122.440, 83.000], ["M9", 177.736, 67.000], ["M9", 177.736, 75.000], ["M9", 177.736, 83.000], ["M9", 171.592, 67.000], ["M9", 171.592, 75.000], ["M9", 171.592, 83.000], ["M9", 226.888, 67.000], ["M9", 226.888, 75.000], ["M9", 226.888, 83.000], ["M9", 220.744, 67.000], ["M9", 220.744, 75.000], ["M9", 220.744, 83.000], ["M9", 282.184, 67.000], ["M9", 282.184, 75.000], ["M9", 282.184, 83.000], ["M9", 276.040, 67.000], ["M9", 276.040, 75.000], ["M9", 276.040, 83.000], ["M9", 269.896, 67.000], ["M9", 269.896, 75.000], ["M9", 269.896, 83.000], ["M9", 331.336, 67.000], ["M9", 331.336, 75.000], ["M9", 331.336, 83.000], ["M9", 325.192, 67.000], ["M9", 325.192, 75.000], ["M9", 325.192, 83.000], ["M9", 319.048, 67.000], ["M9", 319.048, 75.000], ["M9", 319.048, 83.000], ["M9", 380.488, 67.000], ["M9", 380.488, 75.000], ["M9", 380.488, 83.000], ["M9", 374.344, 67.000], ["M9", 374.344, 75.000], ["M9", 374.344, 83.000], ["M9", 368.200, 67.000], ["M9", 368.200, 75.000], ["M9", 368.200, 83.000], ["M9", 429.640, 67.000], ["M9", 429.640, 75.000], ["M9", 429.640, 83.000], ["M9", 423.496, 67.000], ["M9", 423.496, 75.000], ["M9", 423.496, 83.000], ["M9", 417.352, 67.000], ["M9", 417.352, 75.000], ["M9", 417.352, 83.000], ["M9", 478.792, 67.000], ["M9", 478.792, 75.000], ["M9", 478.792, 83.000], ["M9", 472.648, 67.000], ["M9", 472.648, 75.000], ["M9", 472.648, 83.000], ["M9", 527.944, 67.000], ["M9", 527.944, 75.000], ["M9", 527.944, 83.000], ["M9", 521.800, 67.000], ["M9", 521.800, 75.000], ["M9", 521.800, 83.000], ["M9", 30.280, 117.000], ["M9", 30.280, 125.000], ["M9", 30.280, 133.000], ["M9", 24.136, 117.000], ["M9", 24.136, 125.000], ["M9", 24.136, 133.000], ["M9", 17.992, 117.000], ["M9", 17.992, 125.000], ["M9", 17.992, 133.000], ["M9", 79.432, 117.000], ["M9", 79.432, 125.000], ["M9", 79.432, 133.000], ["M9", 73.288, 117.000], ["M9", 73.288, 125.000], ["M9", 73.288, 133.000], ["M9", 67.144, 117.000], ["M9", 67.144, 125.000], ["M9", 67.144, 133.000], ["M9", 128.584, 117.000], ["M9", 128.584, 125.000], ["M9", 128.584, 133.000], ["M9", 122.440, 117.000], ["M9", 122.440, 125.000], ["M9", 122.440, 133.000], ["M9", 177.736, 117.000], ["M9", 177.736, 125.000], ["M9", 177.736, 133.000], ["M9", 171.592, 117.000], ["M9", 171.592, 125.000], ["M9", 171.592, 133.000], ["M9", 226.888, 117.000], ["M9", 226.888, 125.000], ["M9", 226.888, 133.000], ["M9", 220.744, 117.000], ["M9", 220.744, 125.000], ["M9", 220.744, 133.000], ["M9", 282.184, 117.000], ["M9", 282.184, 125.000], ["M9", 282.184, 133.000], ["M9", 276.040, 117.000], ["M9", 276.040, 125.000], ["M9", 276.040, 133.000], ["M9", 269.896, 117.000], ["M9", 269.896, 125.000], ["M9", 269.896, 133.000], ["M9", 331.336, 117.000], ["M9", 331.336, 125.000], ["M9", 331.336, 133.000], ["M9", 325.192, 117.000], ["M9", 325.192, 125.000], ["M9", 325.192, 133.000], ["M9", 319.048, 117.000], ["M9", 319.048, 125.000], ["M9", 319.048, 133.000], ["M9", 380.488, 117.000], ["M9", 380.488, 125.000], ["M9", 380.488, 133.000], ["M9", 374.344, 117.000], ["M9", 374.344, 125.000], ["M9", 374.344, 133.000], ["M9", 368.200, 117.000], ["M9", 368.200, 125.000], ["M9", 368.200, 133.000], ["M9", 429.640, 117.000], ["M9", 429.640, 125.000], ["M9", 429.640, 133.000], ["M9", 423.496, 117.000], ["M9", 423.496, 125.000], ["M9", 423.496, 133.000], ["M9", 417.352, 117.000], ["M9", 417.352, 125.000], ["M9", 417.352, 133.000], ["M9", 478.792, 117.000], ["M9", 478.792, 125.000], ["M9", 478.792, 133.000], ["M9", 472.648, 117.000], ["M9", 472.648, 125.000], ["M9", 472.648, 133.000], ["M9", 527.944, 117.000], ["M9", 527.944, 125.000], ["M9", 527.944, 133.000], ["M9", 521.800, 117.000], ["M9", 521.800, 125.000], ["M9", 521.800, 133.000], ["M9", 30.280, 167.000], ["M9", 30.280, 175.000], ["M9", 30.280, 183.000], ["M9", 24.136, 167.000], ["M9", 24.136, 175.000], ["M9", 24.136, 183.000], ["M9", 17.992, 167.000], ["M9", 17.992, 175.000], ["M9", 17.992, 183.000], ["M9", 79.432, 167.000], ["M9", 79.432, 175.000], ["M9", 79.432, 183.000], ["M9", 73.288, 167.000], ["M9", 73.288, 175.000], ["M9", 73.288, 183.000], ["M9", 67.144, 167.000], ["M9", 67.144, 175.000], ["M9", 67.144, 183.000], ["M9", 128.584, 167.000], ["M9", 128.584, 175.000], ["M9", 128.584, 183.000], ["M9", 122.440, 167.000], ["M9", 122.440, 175.000], ["M9", 122.440, 183.000], ["M9", 177.736, 167.000], ["M9", 177.736, 175.000], ["M9", 177.736, 183.000], ["M9", 171.592, 167.000], ["M9", 171.592, 175.000], ["M9", 171.592, 183.000], ["M9", 226.888, 167.000], ["M9", 226.888, 175.000], ["M9", 226.888, 183.000], ["M9", 220.744, 167.000], ["M9", 220.744, 175.000], ["M9", 220.744, 183.000], ["M9", 282.184, 167.000], ["M9", 282.184, 175.000], ["M9", 282.184, 183.000], ["M9", 276.040, 167.000], ["M9", 276.040, 175.000], ["M9", 276.040, 183.000], ["M9", 269.896, 167.000], ["M9", 269.896, 175.000], ["M9", 269.896, 183.000], ["M9", 331.336, 167.000], ["M9", 331.336, 175.000], ["M9", 331.336, 183.000], ["M9", 325.192, 167.000], ["M9", 325.192, 175.000], ["M9", 325.192, 183.000], ["M9", 319.048, 167.000], ["M9", 319.048, 175.000], ["M9", 319.048, 183.000], ["M9", 380.488, 167.000], ["M9", 380.488, 175.000], ["M9", 380.488, 183.000], ["M9", 374.344, 167.000], ["M9", 374.344, 175.000], ["M9", 374.344, 183.000], ["M9", 368.200, 167.000], ["M9", 368.200, 175.000], ["M9", 368.200, 183.000], ["M9", 429.640, 167.000], ["M9", 429.640, 175.000], ["M9", 429.640, 183.000], ["M9", 423.496, 167.000], ["M9", 423.496, 175.000], ["M9", 423.496, 183.000], ["M9", 417.352, 167.000], ["M9", 417.352, 175.000], ["M9", 417.352, 183.000], ["M9", 478.792, 167.000], ["M9", 478.792, 175.000], ["M9", 478.792, 183.000], ["M9", 472.648, 167.000], ["M9", 472.648, 175.000], ["M9", 472.648, 183.000], ["M9", 527.944, 167.000], ["M9", 527.944, 175.000], ["M9", 527.944, 183.000], ["M9", 521.800, 167.000], ["M9", 521.800, 175.000], ["M9", 521.800, 183.000], ["M9", 30.280, 217.000], ["M9", 30.280, 225.000], ["M9", 30.280, 233.000], ["M9", 24.136, 217.000], ["M9", 24.136, 225.000], ["M9", 24.136, 233.000], ["M9", 17.992, 217.000], ["M9", 17.992, 225.000], ["M9", 17.992, 233.000], ["M9", 79.432, 217.000], ["M9", 79.432, 225.000], ["M9", 79.432, 233.000], ["M9", 73.288, 217.000], ["M9", 73.288, 225.000], ["M9", 73.288, 233.000], ["M9", 67.144, 217.000], ["M9", 67.144, 225.000], ["M9", 67.144, 233.000], ["M9", 128.584, 217.000], ["M9", 128.584, 225.000], ["M9", 128.584, 233.000], ["M9", 122.440, 217.000], ["M9", 122.440, 225.000], ["M9", 122.440, 233.000], ["M9", 177.736, 217.000], ["M9", 177.736, 225.000], ["M9", 177.736, 233.000], ["M9", 171.592, 217.000], ["M9", 171.592, 225.000], ["M9", 171.592, 233.000], ["M9", 226.888, 217.000], ["M9", 226.888, 225.000], ["M9", 226.888, 233.000], ["M9", 220.744, 217.000], ["M9", 220.744, 225.000], ["M9", 220.744, 233.000], ["M9", 282.184, 217.000], ["M9", 282.184, 225.000], ["M9", 282.184, 233.000], ["M9", 276.040, 217.000], ["M9", 276.040, 225.000], ["M9", 276.040, 233.000], ["M9", 269.896, 217.000], ["M9", 269.896, 225.000], ["M9", 269.896, 233.000], ["M9", 331.336, 217.000], ["M9", 331.336, 225.000], ["M9", 331.336, 233.000], ["M9", 325.192, 217.000], ["M9", 325.192, 225.000], ["M9", 325.192, 233.000], ["M9", 319.048, 217.000], ["M9", 319.048, 225.000], ["M9", 319.048, 233.000], ["M9", 380.488, 217.000], ["M9", 380.488, 225.000], ["M9", 380.488, 233.000], ["M9", 374.344, 217.000], ["M9", 374.344, 225.000], ["M9", 374.344, 233.000], ["M9", 368.200, 217.000], ["M9", 368.200, 225.000], ["M9", 368.200, 233.000], ["M9", 429.640, 217.000], ["M9", 429.640, 225.000], ["M9", 429.640, 233.000], ["M9", 423.496, 217.000], ["M9", 423.496, 225.000], ["M9", 423.496, 233.000], ["M9", 417.352, 217.000], ["M9", 417.352, 225.000], ["M9", 417.352, 233.000], ["M9", 478.792, 217.000], ["M9", 478.792, 225.000], ["M9", 478.792, 233.000], ["M9", 472.648, 217.000], ["M9", 472.648, 225.000], ["M9", 472.648, 233.000], ["M9", 527.944, 217.000], ["M9", 527.944, 225.000], ["M9", 527.944, 233.000], ["M9", 521.800, 217.000], ["M9", 521.800, 225.000], ["M9", 521.800, 233.000], ["M9", 30.280, 267.000], ["M9", 30.280, 275.000], ["M9", 30.280, 283.000], ["M9", 24.136, 267.000], ["M9", 24.136, 275.000], ["M9", 24.136, 283.000], ["M9", 17.992, 267.000], ["M9", 17.992, 275.000], ["M9", 17.992, 283.000], ["M9", 79.432, 267.000], ["M9", 79.432, 275.000], ["M9", 79.432, 283.000], ["M9", 73.288, 267.000], ["M9", 73.288, 275.000], ["M9", 73.288, 283.000], ["M9", 67.144, 267.000], ["M9", 67.144, 275.000], ["M9", 67.144, 283.000], ["M9", 128.584, 267.000], ["M9", 128.584, 275.000], ["M9", 128.584, 283.000], ["M9", 122.440, 267.000], ["M9", 122.440, 275.000], ["M9", 122.440, 283.000], ["M9", 177.736, 267.000], ["M9", 177.736, 275.000], ["M9", 177.736, 283.000], ["M9", 171.592, 267.000], ["M9", 171.592, 275.000], ["M9", 171.592, 283.000], ["M9", 226.888, 267.000], ["M9", 226.888, 275.000], ["M9", 226.888, 283.000], ["M9", 220.744, 267.000], ["M9", 220.744, 275.000], ["M9", 220.744, 283.000], ["M9", 282.184, 267.000], ["M9", 282.184, 275.000], ["M9", 282.184, 283.000], ["M9", 276.040, 267.000], ["M9", 276.040, 275.000], ["M9", 276.040, 283.000], ["M9", 269.896, 267.000], ["M9", 269.896, 275.000], ["M9", 269.896, 283.000], ["M9", 331.336, 267.000], ["M9", 331.336, 275.000], ["M9", 331.336, 283.000], ["M9", 325.192, 267.000], ["M9", 325.192, 275.000], ["M9", 325.192, 283.000], ["M9", 319.048, 267.000], ["M9", 319.048, 275.000], ["M9", 319.048, 283.000], ["M9", 380.488, 267.000], ["M9", 380.488, 275.000], ["M9", 380.488, 283.000], ["M9", 374.344, 267.000], ["M9", 374.344, 275.000], ["M9", 374.344, 283.000], ["M9", 368.200, 267.000], ["M9", 368.200, 275.000], ["M9", 368.200, 283.000], ["M9", 429.640, 267.000], ["M9", 429.640, 275.000], ["M9", 429.640, 283.000], ["M9", 423.496, 267.000], ["M9", 423.496, 275.000], ["M9", 423.496, 283.000], ["M9", 417.352, 267.000], ["M9", 417.352, 275.000], ["M9", 417.352, 283.000], ["M9", 478.792, 267.000], ["M9", 478.792, 275.000], ["M9", 478.792, 283.000], ["M9", 472.648, 267.000], ["M9", 472.648, 275.000], ["M9", 472.648, 283.000], ["M9", 527.944, 267.000], ["M9", 527.944, 275.000], ["M9", 527.944, 283.000], ["M9", 521.800, 267.000], ["M9", 521.800, 275.000], ["M9", 521.800, 283.000], ["M9", 30.280, 317.000], ["M9", 30.280, 325.000], ["M9", 30.280, 333.000], ["M9", 24.136, 317.000], ["M9", 24.136, 325.000], ["M9", 24.136, 333.000], ["M9", 17.992, 317.000], ["M9", 17.992, 325.000], ["M9", 17.992, 333.000], ["M9", 79.432, 317.000], ["M9", 79.432, 325.000], ["M9", 79.432, 333.000], ["M9", 73.288, 317.000], ["M9", 73.288, 325.000], ["M9", 73.288, 333.000], ["M9", 67.144, 317.000], ["M9", 67.144, 325.000], ["M9", 67.144, 333.000], ["M9", 128.584, 317.000], ["M9", 128.584, 325.000], ["M9", 128.584, 333.000], ["M9", 122.440, 317.000], ["M9", 122.440, 325.000], ["M9", 122.440, 333.000], ["M9", 177.736, 317.000], ["M9", 177.736, 325.000], ["M9", 177.736, 333.000], ["M9", 171.592, 317.000], ["M9", 171.592, 325.000], ["M9", 171.592, 333.000], ["M9", 226.888, 317.000], ["M9", 226.888, 325.000], ["M9", 226.888, 333.000], ["M9", 220.744, 317.000], ["M9", 220.744, 325.000], ["M9", 220.744, 333.000], ["M9", 282.184, 317.000], ["M9", 282.184, 325.000], ["M9", 282.184, 333.000], ["M9", 276.040, 317.000], ["M9", 276.040, 325.000], ["M9", 276.040, 333.000], ["M9", 269.896, 317.000], ["M9", 269.896, 325.000], ["M9", 269.896, 333.000], ["M9", 331.336, 317.000], ["M9", 331.336, 325.000], ["M9", 331.336, 333.000], ["M9", 325.192, 317.000], ["M9", 325.192, 325.000], ["M9", 325.192, 333.000], ["M9", 319.048, 317.000], ["M9", 319.048, 325.000], ["M9", 319.048, 333.000], ["M9", 380.488, 317.000], ["M9", 380.488, 325.000], ["M9", 380.488, 333.000], ["M9", 374.344, 317.000], ["M9", 374.344, 325.000], ["M9", 374.344, 333.000], ["M9", 368.200, 317.000], ["M9", 368.200, 325.000], ["M9", 368.200, 333.000], ["M9", 429.640, 317.000], ["M9", 429.640, 325.000], ["M9", 429.640, 333.000], ["M9", 423.496, 317.000], ["M9", 423.496, 325.000], ["M9", 423.496, 333.000], ["M9", 417.352, 317.000], ["M9", 417.352, 325.000], ["M9", 417.352, 333.000], ["M9", 478.792, 317.000], ["M9", 478.792, 325.000], ["M9", 478.792, 333.000], ["M9", 472.648, 317.000], ["M9", 472.648, 325.000], ["M9", 472.648, 333.000], ["M9", 527.944, 317.000], ["M9", 527.944, 325.000], ["M9", 527.944, 333.000], ["M9", 521.800, 317.000], ["M9", 521.800, 325.000], ["M9", 521.800, 333.000], ["M9", 30.280, 367.000], ["M9", 30.280, 375.000], ["M9", 30.280, 383.000], ["M9", 24.136, 367.000], ["M9", 24.136, 375.000], ["M9", 24.136, 383.000], ["M9", 17.992, 367.000], ["M9", 17.992, 375.000], ["M9", 17.992, 383.000], ["M9", 79.432, 367.000], ["M9", 79.432, 375.000], ["M9", 79.432, 383.000], ["M9", 73.288, 367.000], ["M9", 73.288, 375.000], ["M9", 73.288, 383.000], ["M9", 67.144, 367.000], ["M9", 67.144, 375.000], ["M9", 67.144, 383.000], ["M9", 128.584, 367.000], ["M9", 128.584, 375.000], ["M9", 128.584, 383.000], ["M9", 122.440, 367.000], ["M9", 122.440, 375.000], ["M9", 122.440, 383.000], ["M9", 177.736, 367.000], ["M9", 177.736, 375.000], ["M9", 177.736, 383.000], ["M9", 171.592, 367.000], ["M9", 171.592, 375.000], ["M9", 171.592, 383.000], ["M9", 226.888, 367.000], ["M9", 226.888, 375.000], ["M9", 226.888, 383.000], ["M9", 220.744, 367.000], ["M9", 220.744, 375.000], ["M9", 220.744, 383.000], ["M9", 282.184, 367.000], ["M9", 282.184, 375.000], ["M9", 282.184, 383.000], ["M9", 276.040, 367.000], ["M9", 276.040, 375.000], ["M9", 276.040, 383.000], ["M9", 269.896, 367.000], ["M9", 269.896, 375.000], ["M9", 269.896, 383.000], ["M9", 331.336, 367.000], ["M9", 331.336, 375.000], ["M9", 331.336, 383.000], ["M9", 325.192, 367.000], ["M9", 325.192, 375.000], ["M9", 325.192, 383.000], ["M9", 319.048, 367.000], ["M9", 319.048, 375.000], ["M9", 319.048, 383.000], ["M9", 380.488, 367.000], ["M9", 380.488, 375.000], ["M9", 380.488, 383.000], ["M9", 374.344, 367.000], ["M9", 374.344, 375.000], ["M9", 374.344, 383.000], ["M9", 368.200, 367.000], ["M9", 368.200, 375.000], ["M9", 368.200, 383.000], ["M9", 429.640, 367.000], ["M9", 429.640, 375.000], ["M9", 429.640, 383.000], ["M9", 423.496, 367.000], ["M9", 423.496, 375.000], ["M9", 423.496, 383.000], ["M9", 417.352, 367.000], ["M9", 417.352, 375.000], ["M9", 417.352, 383.000], ["M9", 478.792, 367.000], ["M9", 478.792, 375.000], ["M9", 478.792, 383.000], ["M9", 472.648, 367.000], ["M9", 472.648, 375.000], ["M9", 472.648, 383.000], ["M9", 527.944, 367.000], ["M9", 527.944, 375.000], ["M9", 527.944, 383.000], ["M9", 521.800, 367.000], ["M9", 521.800, 375.000], ["M9", 521.800, 383.000], ["M9", 30.280, 417.000], ["M9", 30.280, 425.000], ["M9", 30.280, 433.000], ["M9", 24.136, 417.000], ["M9", 24.136, 425.000], ["M9", 24.136, 433.000], ["M9", 17.992, 417.000], ["M9", 17.992, 425.000], ["M9", 17.992, 433.000], ["M9", 79.432, 417.000], ["M9", 79.432, 425.000], ["M9", 79.432, 433.000], ["M9", 73.288, 417.000], ["M9", 73.288, 425.000], ["M9", 73.288, 433.000], ["M9", 67.144, 417.000], ["M9", 67.144, 425.000], ["M9", 67.144, 433.000], ["M9", 128.584, 417.000], ["M9", 128.584, 425.000], ["M9", 128.584, 433.000], ["M9", 122.440, 417.000], ["M9", 122.440, 425.000], ["M9", 122.440, 433.000], ["M9", 177.736, 417.000], ["M9", 177.736, 425.000], ["M9", 177.736, 433.000], ["M9", 171.592, 417.000], ["M9", 171.592, 425.000], ["M9", 171.592, 433.000], ["M9", 226.888, 417.000], ["M9", 226.888, 425.000], ["M9", 226.888, 433.000], ["M9", 220.744, 417.000], ["M9", 220.744, 425.000], ["M9", 220.744, 433.000], ["M9", 282.184, 417.000], ["M9", 282.184, 425.000], ["M9", 282.184, 433.000], ["M9", 276.040, 417.000], ["M9", 276.040, 425.000], ["M9", 276.040, 433.000], ["M9", 269.896, 417.000], ["M9", 269.896, 425.000], ["M9", 269.896, 433.000], ["M9", 331.336, 417.000], ["M9", 331.336, 425.000], ["M9", 331.336, 433.000], ["M9", 325.192, 417.000], ["M9", 325.192, 425.000], ["M9", 325.192, 433.000], ["M9", 319.048, 417.000], ["M9", 319.048, 425.000], ["M9", 319.048, 433.000], ["M9", 380.488, 417.000], ["M9", 380.488, 425.000], ["M9", 380.488, 433.000], ["M9", 374.344, 417.000], ["M9", 374.344, 425.000], ["M9", 374.344, 433.000], ["M9", 368.200, 417.000], ["M9", 368.200, 425.000], ["M9", 368.200, 433.000], ["M9", 429.640, 417.000], ["M9", 429.640, 425.000], ["M9", 429.640, 433.000], ["M9", 423.496, 417.000], ["M9", 423.496, 425.000], ["M9", 423.496, 433.000], ["M9", 417.352, 417.000], ["M9", 417.352, 425.000], ["M9", 417.352, 433.000], ["M9", 478.792, 417.000], ["M9", 478.792, 425.000], ["M9", 478.792, 433.000], ["M9", 472.648, 417.000], ["M9", 472.648, 425.000], ["M9", 472.648, 433.000], ["M9", 527.944, 417.000], ["M9", 527.944, 425.000], ["M9", 527.944, 433.000], ["M9", 521.800, 417.000], ["M9", 521.800, 425.000], ["M9", 521.800, 433.000], ["M9", 30.280, 467.000], ["M9", 30.280, 475.000], ["M9", 30.280, 483.000], ["M9", 24.136, 467.000], ["M9", 24.136, 475.000], ["M9", 24.136, 483.000], ["M9", 17.992, 467.000], ["M9", 17.992, 475.000], ["M9", 17.992, 483.000], ["M9", 79.432, 467.000], ["M9", 79.432, 475.000], ["M9", 79.432, 483.000], ["M9", 73.288, 467.000], ["M9", 73.288, 475.000], ["M9", 73.288, 483.000], ["M9", 67.144, 467.000], ["M9", 67.144, 475.000], ["M9", 67.144, 483.000], ["M9", 128.584, 467.000], ["M9", 128.584, 475.000], ["M9", 128.584, 483.000], ["M9", 122.440, 467.000], ["M9", 122.440, 475.000], ["M9", 122.440, 483.000], ["M9", 177.736, 467.000], ["M9", 177.736, 475.000], ["M9", 177.736, 483.000], ["M9", 171.592, 467.000], ["M9", 171.592, 475.000], ["M9", 171.592, 483.000], ["M9", 226.888, 467.000], ["M9", 226.888, 475.000], ["M9", 226.888, 483.000], ["M9", 220.744, 467.000], ["M9", 220.744, 475.000], ["M9", 220.744, 483.000], ["M9", 282.184, 467.000], ["M9", 282.184, 475.000], ["M9", 282.184, 483.000], ["M9", 276.040, 467.000], ["M9", 276.040, 475.000], ["M9", 276.040, 483.000], ["M9", 269.896, 467.000], ["M9", 269.896, 475.000], ["M9", 269.896, 483.000], ["M9", 331.336, 467.000], ["M9", 331.336, 475.000], ["M9", 331.336, 483.000], ["M9", 325.192, 467.000], ["M9", 325.192, 475.000], ["M9", 325.192, 483.000], ["M9", 319.048, 467.000], ["M9", 319.048, 475.000], ["M9", 319.048, 483.000], ["M9", 380.488, 467.000], ["M9", 380.488, 475.000], ["M9", 380.488, 483.000], ["M9", 374.344, 467.000], ["M9", 374.344, 475.000], ["M9", 374.344, 483.000], ["M9", 368.200, 467.000], ["M9", 368.200, 475.000], ["M9", 368.200, 483.000], ["M9", 429.640, 467.000], ["M9", 429.640, 475.000], ["M9", 429.640, 483.000], ["M9", 423.496, 467.000], ["M9", 423.496, 475.000], ["M9", 423.496, 483.000], ["M9", 417.352, 467.000], ["M9", 417.352, 475.000], ["M9", 417.352, 483.000], ["M9", 478.792, 467.000], ["M9", 478.792, 475.000], ["M9", 478.792, 483.000], ["M9", 472.648, 467.000], ["M9", 472.648, 475.000], ["M9", 472.648, 483.000], ["M9", 527.944, 467.000], ["M9", 527.944, 475.000], ["M9", 527.944, 483.000], ["M9", 521.800, 467.000], ["M9", 521.800, 475.000], ["M9", 521.800, 483.000], ["M9", 30.280, 517.000], ["M9", 30.280, 525.000], ["M9", 30.280, 533.000], ["M9", 24.136, 517.000], ["M9", 24.136, 525.000], ["M9", 24.136, 533.000], ["M9", 17.992, 517.000], ["M9", 17.992, 525.000], ["M9", 17.992, 533.000], ["M9", 79.432, 517.000], ["M9", 79.432, 525.000], ["M9", 79.432, 533.000], ["M9", 73.288, 517.000], ["M9", 73.288, 525.000], ["M9", 73.288, 533.000], ["M9", 67.144, 517.000], ["M9", 67.144, 525.000], ["M9", 67.144, 533.000], ["M9", 128.584, 517.000], ["M9", 128.584, 525.000], ["M9", 128.584, 533.000], ["M9", 122.440, 517.000], ["M9", 122.440, 525.000], ["M9", 122.440, 533.000], ["M9", 177.736, 517.000], ["M9", 177.736, 525.000], ["M9", 177.736, 533.000], ["M9", 171.592, 517.000], ["M9", 171.592, 525.000], ["M9", 171.592, 533.000], ["M9", 226.888, 517.000], ["M9", 226.888, 525.000], ["M9", 226.888, 533.000], ["M9", 220.744, 517.000], ["M9", 220.744, 525.000], ["M9", 220.744, 533.000], ["M9", 282.184, 517.000], ["M9", 282.184, 525.000], ["M9", 282.184, 533.000], ["M9", 276.040, 517.000], ["M9", 276.040, 525.000], ["M9", 276.040, 533.000], ["M9", 269.896, 517.000], ["M9", 269.896, 525.000], ["M9", 269.896, 533.000], ["M9", 331.336, 517.000], ["M9", 331.336, 525.000], ["M9", 331.336, 533.000], ["M9", 325.192, 517.000], ["M9", 325.192, 525.000], ["M9", 325.192, 533.000], ["M9", 319.048, 517.000], ["M9", 319.048, 525.000], ["M9", 319.048, 533.000], ["M9", 380.488, 517.000], ["M9", 380.488, 525.000], ["M9", 380.488, 533.000], ["M9", 374.344, 517.000], ["M9", 374.344, 525.000], ["M9", 374.344, 533.000], ["M9", 368.200, 517.000], ["M9", 368.200, 525.000], ["M9", 368.200, 533.000], ["M9", 429.640, 517.000], ["M9", 429.640, 525.000], ["M9", 429.640, 533.000], ["M9", 423.496, 517.000], ["M9", 423.496, 525.000], ["M9", 423.496, 533.000], ["M9", 417.352, 517.000], ["M9", 417.352, 525.000], ["M9", 417.352, 533.000], ["M9", 478.792, 517.000], ["M9", 478.792, 525.000], ["M9", 478.792, 533.000], ["M9", 472.648, 517.000], ["M9", 472.648, 525.000], ["M9", 472.648, 533.000], ["M9", 527.944, 517.000], ["M9", 527.944, 525.000], ["M9", 527.944, 533.000], ["M9", 521.800, 517.000], ["M9", 521.800, 525.000], ["M9", 521.800, 533.000]]
sources.VSS = [["M9", 57.928, 42.000], ["M9", 57.928, 50.000], ["M9", 57.928, 58.000], ["M9", 51.784, 42.000], ["M9", 51.784, 50.000], ["M9", 51.784, 58.000], ["M9", 45.640, 42.000], ["M9", 45.640, 50.000], ["M9", 45.640, 58.000], ["M9", 107.080, 42.000], ["M9", 107.080, 50.000], ["M9", 107.080, 58.000], ["M9", 100.936, 42.000], ["M9", 100.936, 50.000], ["M9", 100.936, 58.000], ["M9", 94.792, 42.000], ["M9", 94.792, 50.000], ["M9", 94.792, 58.000], ["M9", 156.232, 42.000], ["M9", 156.232, 50.000], ["M9", 156.232, 58.000], ["M9", 150.088, 42.000], ["M9", 150.088, 50.000], ["M9", 150.088, 58.000], ["M9", 143.944, 42.000], ["M9", 143.944, 50.000], ["M9", 143.944, 58.000], ["M9", 205.384, 42.000], ["M9", 205.384, 50.000], ["M9", 205.384, 58.000], ["M9", 199.240, 42.000], ["M9", 199.240, 50.000], ["M9", 199.240, 58.000], ["M9", 193.096, 42.000], ["M9", 193.096, 50.000], ["M9", 193.096, 58.000], ["M9", 254.536, 42.000], ["M9", 254.536, 50.000], ["M9", 254.536, 58.000], ["M9", 248.392, 42.000], ["M9", 248.392, 50.000], ["M9", 248.392, 58.000], ["M9", 242.248, 42.000], ["M9", 242.248, 50.000], ["M9", 242.248, 58.000], ["M9", 303.688, 42.000], ["M9", 303.688, 50.000], ["M9", 303.688, 58.000], ["M9", 297.544, 42.000], ["M9", 297.544, 50.000], ["M9", 297.544, 58.000], ["M9", 352.840, 42.000], ["M9", 352.840, 50.000], ["M9", 352.840, 58.000], ["M9", 346.696, 42.000], ["M9", 346.696, 50.000], ["M9", 346.696, 58.000], ["M9", 401.992, 42.000], ["M9", 401.992, 50.000], ["M9", 401.992, 58.000], ["M9", 395.848, 42.000], ["M9", 395.848, 50.000], ["M9", 395.848, 58.000], ["M9", 457.288, 42.000], ["M9", 457.288, 50.000], ["M9", 457.288, 58.000], ["M9", 451.144, 42.000], ["M9", 451.144, 50.000], ["M9", 451.144, 58.000], ["M9", 445.000, 42.000], ["M9", 445.000, 50.000], ["M9", 445.000, 58.000], ["M9", 506.440, 42.000], ["M9", 506.440, 50.000], ["M9", 506.440, 58.000], ["M9", 500.296, 42.000], ["M9", 500.296, 50.000], ["M9", 500.296, 58.000], ["M9", 494.152, 42.000], ["M9", 494.152, 50.000], ["M9", 494.152, 58.000], ["M9", 57.928, 92.000], ["M9", 57.928, 100.000], ["M9", 57.928, 108.000], ["M9", 51.784, 92.000], ["M9", 51.784, 100.000], ["M9", 51.784, 108.000], ["M9", 45.640, 92.000], ["M9", 45.640, 100.000], ["M9", 45.640, 108.000], ["M9", 107.080, 92.000], ["M9", 107.080, 100.000], ["M9", 107.080, 108.000], ["M9", 100.936, 92.000], ["M9", 100.936, 100.000], ["M9", 100.936, 108.000], ["M9", 94.792, 92.000], ["M9", 94.792, 100.000], ["M9", 94.792, 108.000], ["M9", 156.232, 92.000], ["M9", 156.232, 100.000], ["M9", 156.232, 108.000], ["M9", 150.088, 92.000], ["M9", 150.088, 100.000], ["M9", 150.088, 108.000], ["M9", 143.944, 92.000], ["M9", 143.944, 100.000], ["M9", 143.944, 108.000], ["M9", 205.384, 92.000], ["M9", 205.384, 100.000], ["M9", 205.384, 108.000], ["M9", 199.240, 92.000], ["M9", 199.240, 100.000], ["M9", 199.240, 108.000], ["M9", 193.096, 92.000], ["M9", 193.096, 100.000], ["M9", 193.096, 108.000], ["M9", 254.536, 92.000], ["M9", 254.536, 100.000], ["M9", 254.536, 108.000], ["M9", 248.392, 92.000], ["M9", 248.392, 100.000], ["M9", 248.392, 108.000], ["M9", 242.248, 92.000], ["M9", 242.248, 100.000], ["M9", 242.248, 108.000], ["M9", 303.688, 92.000], ["M9", 303.688, 100.000], ["M9", 303.688, 108.000], ["M9", 297.544, 92.000], ["M9", 297.544, 100.000], ["M9", 297.544, 108.000], ["M9", 352.840, 92.000], ["M9", 352.840, 100.000], ["M9", 352.840, 108.000], ["M9", 346.696, 92.000], ["M9", 346.696, 100.000], ["M9", 346.696, 108.000], ["M9", 401.992, 92.000], ["M9", 401.992, 100.000], ["M9", 401.992, 108.000], ["M9", 395.848, 92.000], ["M9", 395.848, 100.000], ["M9", 395.848, 108.000], ["M9", 457.288, 92.000], ["M9", 457.288, 100.000], ["M9", 457.288, 108.000], ["M9", 451.144, 92.000], ["M9", 451.144, 100.000], ["M9", 451.144, 108.000], ["M9", 445.000, 92.000], ["M9", 445.000, 100.000], ["M9", 445.000, 108.000], ["M9", 506.440, 92.000], ["M9", 506.440, 100.000], ["M9", 506.440, 108.000], ["M9", 500.296, 92.000], ["M9", 500.296, 100.000], ["M9", 500.296, 108.000], ["M9", 494.152, 92.000], ["M9", 494.152, 100.000], ["M9", 494.152, 108.000], ["M9", 57.928, 142.000], ["M9", 57.928, 150.000], ["M9", 57.928, 158.000], ["M9", 51.784, 142.000], ["M9", 51.784, 150.000], ["M9", 51.784, 158.000], ["M9", 45.640, 142.000], ["M9", 45.640, 150.000], ["M9", 45.640, 158.000], ["M9", 107.080, 142.000], ["M9", 107.080, 150.000], ["M9", 107.080, 158.000], ["M9", 100.936, 142.000], ["M9", 100.936, 150.000], ["M9", 100.936, 158.000], ["M9", 94.792, 142.000], ["M9", 94.792, 150.000], ["M9", 94.792, 158.000], ["M9", 156.232, 142.000], ["M9", 156.232, 150.000], ["M9", 156.232, 158.000], ["M9", 150.088, 142.000], ["M9", 150.088, 150.000], ["M9", 150.088, 158.000], ["M9", 143.944, 142.000], ["M9", 143.944, 150.000], ["M9", 143.944, 158.000], ["M9", 205.384, 142.000], ["M9", 205.384, 150.000], ["M9", 205.384, 158.000], ["M9", 199.240, 142.000], ["M9", 199.240, 150.000], ["M9", 199.240, 158.000], ["M9", 193.096, 142.000], ["M9", 193.096, 150.000], ["M9", 193.096, 158.000], ["M9", 254.536, 142.000], ["M9", 254.536, 150.000], ["M9", 254.536, 158.000], ["M9", 248.392, 142.000], ["M9", 248.392, 150.000], ["M9", 248.392, 158.000], ["M9", 242.248, 142.000], ["M9", 242.248, 150.000], ["M9", 242.248, 158.000], ["M9", 303.688, 142.000], ["M9", 303.688, 150.000], ["M9", 303.688, 158.000], ["M9", 297.544, 142.000], ["M9", 297.544, 150.000], ["M9", 297.544, 158.000], ["M9", 352.840, 142.000], ["M9", 352.840, 150.000], ["M9", 352.840, 158.000], ["M9", 346.696, 142.000], ["M9", 346.696, 150.000], ["M9", 346.696, 158.000], ["M9", 401.992, 142.000], ["M9", 401.992, 150.000], ["M9", 401.992, 158.000], ["M9", 395.848, 142.000], ["M9", 395.848, 150.000], ["M9", 395.848, 158.000], ["M9", 457.288, 142.000], ["M9", 457.288, 150.000], ["M9", 457.288, 158.000], ["M9", 451.144, 142.000], ["M9", 451.144, 150.000], ["M9", 451.144, 158.000], ["M9", 445.000, 142.000], ["M9", 445.000, 150.000], ["M9", 445.000, 158.000], ["M9", 506.440, 142.000], ["M9", 506.440, 150.000], ["M9", 506.440, 158.000], ["M9", 500.296, 142.000], ["M9", 500.296, 150.000], ["M9", 500.296, 158.000], ["M9", 494.152, 142.000], ["M9", 494.152, 150.000], ["M9", 494.152, 158.000], ["M9", 57.928, 192.000], ["M9", 57.928, 200.000], ["M9", 57.928, 208.000], ["M9", 51.784, 192.000], ["M9", 51.784, 200.000], ["M9", 51.784, 208.000], ["M9", 45.640, 192.000], ["M9", 45.640, 200.000], ["M9", 45.640, 208.000], ["M9", 107.080, 192.000], ["M9", 107.080, 200.000], ["M9", 107.080, 208.000], ["M9", 100.936, 192.000], ["M9", 100.936, 200.000], ["M9", 100.936, 208.000], ["M9", 94.792, 192.000], ["M9", 94.792, 200.000], ["M9", 94.792, 208.000], ["M9", 156.232, 192.000], ["M9", 156.232, 200.000], ["M9", 156.232, 208.000], ["M9", 150.088, 192.000], ["M9", 150.088, 200.000], ["M9", 150.088, 208.000], ["M9", 143.944, 192.000], ["M9", 143.944, 200.000], ["M9", 143.944, 208.000], ["M9", 205.384, 192.000], ["M9", 205.384, 200.000], ["M9", 205.384, 208.000], ["M9", 199.240, 192.000], ["M9", 199.240, 200.000], ["M9", 199.240, 208.000], ["M9", 193.096, 192.000], ["M9", 193.096, 200.000], ["M9", 193.096, 208.000], ["M9", 254.536, 192.000], ["M9", 254.536, 200.000], ["M9", 254.536, 208.000], ["M9", 248.392, 192.000], ["M9", 248.392, 200.000], ["M9", 248.392, 208.000], ["M9", 242.248, 192.000], ["M9", 242.248, 200.000], ["M9", 242.248, 208.000], ["M9", 303.688, 192.000], ["M9", 303.688, 200.000], ["M9", 303.688, 208.000], ["M9", 297.544, 192.000], ["M9", 297.544, 200.000], ["M9", 297.544, 208.000], ["M9", 352.840, 192.000], ["M9", 352.840, 200.000], ["M9", 352.840, 208.000], ["M9", 346.696, 192.000], ["M9", 346.696, 200.000], ["M9", 346.696, 208.000], ["M9", 401.992, 192.000], ["M9", 401.992, 200.000], ["M9", 401.992, 208.000], ["M9", 395.848, 192.000], ["M9", 395.848, 200.000], ["M9", 395.848, 208.000], ["M9", 457.288, 192.000], ["M9", 457.288, 200.000], ["M9", 457.288, 208.000], ["M9", 451.144, 192.000], ["M9", 451.144, 200.000], ["M9", 451.144, 208.000], ["M9", 445.000, 192.000], ["M9", 445.000, 200.000], ["M9", 445.000, 208.000], ["M9", 506.440, 192.000], ["M9", 506.440, 200.000], ["M9", 506.440, 208.000], ["M9", 500.296, 192.000], ["M9", 500.296, 200.000], ["M9", 500.296, 208.000], ["M9", 494.152, 192.000], ["M9", 494.152, 200.000], ["M9", 494.152, 208.000], ["M9", 57.928, 242.000], ["M9", 57.928, 250.000], ["M9", 57.928, 258.000], ["M9", 51.784, 242.000], ["M9", 51.784, 250.000], ["M9", 51.784, 258.000], ["M9", 45.640, 242.000], ["M9", 45.640, 250.000], ["M9", 45.640, 258.000], ["M9", 107.080, 242.000], ["M9", 107.080, 250.000], ["M9", 107.080, 258.000], ["M9", 100.936, 242.000], ["M9", 100.936, 250.000], ["M9", 100.936, 258.000], ["M9", 94.792, 242.000], ["M9", 94.792, 250.000], ["M9", 94.792, 258.000], ["M9", 156.232, 242.000], ["M9", 156.232, 250.000], ["M9", 156.232, 258.000], ["M9", 150.088, 242.000], ["M9", 150.088, 250.000], ["M9", 150.088, 258.000], ["M9", 143.944, 242.000], ["M9", 143.944, 250.000], ["M9", 143.944, 258.000], ["M9", 205.384, 242.000], ["M9", 205.384, 250.000], ["M9", 205.384, 258.000], ["M9", 199.240, 242.000], ["M9", 199.240, 250.000], ["M9", 199.240, 258.000], ["M9", 193.096, 242.000], ["M9", 193.096, 250.000], ["M9", 193.096, 258.000], ["M9", 254.536, 242.000], ["M9", 254.536, 250.000], ["M9", 254.536, 258.000], ["M9", 248.392, 242.000], ["M9", 248.392, 250.000], ["M9", 248.392, 258.000], ["M9", 242.248, 242.000], ["M9", 242.248, 250.000], ["M9", 242.248, 258.000], ["M9", 303.688, 242.000], ["M9", 303.688, 250.000], ["M9", 303.688, 258.000], ["M9", 297.544, 242.000], ["M9", 297.544, 250.000], ["M9", 297.544, 258.000], ["M9", 352.840, 242.000], ["M9", 352.840, 250.000], ["M9", 352.840, 258.000], ["M9", 346.696, 242.000], ["M9", 346.696, 250.000], ["M9", 346.696, 258.000], ["M9", 401.992, 242.000], ["M9", 401.992, 250.000], ["M9", 401.992, 258.000], ["M9", 395.848, 242.000], ["M9", 395.848, 250.000], ["M9", 395.848, 258.000], ["M9", 457.288, 242.000], ["M9", 457.288, 250.000], ["M9", 457.288, 258.000], ["M9", 451.144, 242.000], ["M9", 451.144, 250.000], ["M9", 451.144, 258.000], ["M9", 445.000, 242.000], ["M9", 445.000, 250.000], ["M9", 445.000, 258.000], ["M9", 506.440, 242.000], ["M9", 506.440, 250.000], ["M9", 506.440, 258.000], ["M9", 500.296, 242.000], ["M9", 500.296, 250.000], ["M9", 500.296, 258.000], ["M9", 494.152, 242.000], ["M9", 494.152, 250.000], ["M9", 494.152, 258.000], ["M9", 57.928, 292.000], ["M9", 57.928, 300.000], ["M9", 57.928, 308.000], ["M9", 51.784, 292.000], ["M9", 51.784, 300.000], ["M9", 51.784, 308.000], ["M9", 45.640, 292.000], ["M9", 45.640, 300.000], ["M9", 45.640, 308.000], ["M9", 107.080, 292.000], ["M9", 107.080, 300.000], ["M9", 107.080, 308.000], ["M9", 100.936, 292.000], ["M9", 100.936, 300.000], ["M9", 100.936, 308.000], ["M9", 94.792, 292.000], ["M9", 94.792, 300.000], ["M9", 94.792, 308.000], ["M9", 156.232, 292.000], ["M9", 156.232, 300.000], ["M9", 156.232, 308.000], ["M9", 150.088, 292.000], ["M9", 150.088, 300.000], ["M9", 150.088, 308.000], ["M9", 143.944, 292.000], ["M9", 143.944, 300.000], ["M9", 143.944, 308.000], ["M9", 205.384, 292.000], ["M9", 205.384, 300.000], ["M9", 205.384, 308.000], ["M9", 199.240, 292.000], ["M9", 199.240, 300.000], ["M9", 199.240, 308.000], ["M9", 193.096, 292.000], ["M9", 193.096, 300.000], ["M9", 193.096, 308.000], ["M9", 254.536, 292.000], ["M9", 254.536, 300.000], ["M9", 254.536, 308.000], ["M9", 248.392, 292.000], ["M9", 248.392, 300.000], ["M9", 248.392, 308.000], ["M9", 242.248, 292.000], ["M9", 242.248, 300.000], ["M9", 242.248, 308.000], ["M9", 303.688, 292.000], ["M9", 303.688, 300.000], ["M9", 303.688, 308.000], ["M9", 297.544, 292.000], ["M9", 297.544, 300.000], ["M9", 297.544, 308.000], ["M9", 352.840, 292.000], ["M9", 352.840, 300.000], ["M9", 352.840, 308.000], ["M9", 346.696, 292.000], ["M9", 346.696, 300.000], ["M9", 346.696, 308.000], ["M9", 401.992, 292.000], ["M9", 401.992, 300.000], ["M9", 401.992, 308.000], ["M9", 395.848, 292.000], ["M9", 395.848, 300.000], ["M9", 395.848, 308.000], ["M9", 457.288, 292.000], ["M9", 457.288, 300.000], ["M9", 457.288, 308.000], ["M9", 451.144, 292.000], ["M9", 451.144, 300.000], ["M9", 451.144, 308.000], ["M9", 445.000, 292.000], ["M9", 445.000, 300.000], ["M9", 445.000, 308.000], ["M9", 506.440, 292.000], ["M9", 506.440, 300.000], ["M9", 506.440, 308.000], ["M9", 500.296, 292.000], ["M9", 500.296, 300.000], ["M9", 500.296, 308.000], ["M9", 494.152, 292.000], ["M9", 494.152, 300.000], ["M9", 494.152, 308.000], ["M9", 57.928, 342.000], ["M9", 57.928, 350.000], ["M9", 57.928, 358.000], ["M9", 51.784, 342.000], ["M9", 51.784, 350.000], ["M9", 51.784, 358.000], ["M9", 45.640, 342.000], ["M9", 45.640, 350.000], ["M9", 45.640, 358.000], ["M9", 107.080, 342.000], ["M9", 107.080, 350.000], ["M9", 107.080, 358.000], ["M9", 100.936, 342.000], ["M9", 100.936, 350.000], ["M9", 100.936, 358.000], ["M9", 94.792, 342.000], ["M9", 94.792, 350.000], ["M9", 94.792, 358.000], ["M9", 156.232, 342.000], ["M9", 156.232, 350.000], ["M9", 156.232, 358.000], ["M9", 150.088, 342.000], ["M9", 150.088, 350.000], ["M9", 150.088, 358.000], ["M9", 143.944, 342.000], ["M9", 143.944, 350.000], ["M9", 143.944, 358.000], ["M9", 205.384, 342.000], ["M9", 205.384, 350.000], ["M9", 205.384, 358.000], ["M9", 199.240, 342.000], ["M9", 199.240, 350.000], ["M9", 199.240, 358.000], ["M9", 193.096, 342.000], ["M9", 193.096, 350.000], ["M9", 193.096, 358.000], ["M9", 254.536, 342.000], ["M9", 254.536, 350.000], ["M9", 254.536, 358.000], ["M9", 248.392, 342.000], ["M9", 248.392, 350.000], ["M9", 248.392, 358.000], ["M9", 242.248, 342.000], ["M9", 242.248, 350.000], ["M9", 242.248, 358.000], ["M9", 303.688, 342.000], ["M9", 303.688, 350.000], ["M9", 303.688, 358.000], ["M9", 297.544, 342.000], ["M9", 297.544, 350.000], ["M9", 297.544, 358.000], ["M9", 352.840, 342.000], ["M9", 352.840, 350.000], ["M9", 352.840, 358.000], ["M9", 346.696, 342.000], ["M9", 346.696, 350.000], ["M9", 346.696, 358.000], ["M9", 401.992, 342.000], ["M9", 401.992, 350.000], ["M9", 401.992, 358.000], ["M9", 395.848, 342.000], ["M9", 395.848, 350.000], ["M9", 395.848, 358.000], ["M9", 457.288, 342.000], ["M9", 457.288, 350.000], ["M9", 457.288, 358.000], ["M9", 451.144, 342.000], ["M9", 451.144, 350.000], ["M9", 451.144, 358.000], ["M9", 445.000, 342.000], ["M9", 445.000, 350.000], ["M9", 445.000, 358.000], ["M9", 506.440, 342.000], ["M9", 506.440, 350.000], ["M9", 506.440, 358.000], ["M9", 500.296, 342.000], ["M9", 500.296, 350.000], ["M9", 500.296, 358.000], ["M9", 494.152, 342.000], ["M9", 494.152, 350.000], ["M9", 494.152, 358.000], ["M9", 57.928, 392.000], ["M9", 57.928, 400.000], ["M9", 57.928, 408.000], ["M9", 51.784, 392.000], ["M9", 51.784, 400.000], ["M9", 51.784, 408.000], ["M9", 45.640, 392.000], ["M9", 45.640, 400.000], ["M9", 45.640, 408.000], ["M9", 107.080, 392.000], ["M9", 107.080, 400.000], ["M9", 107.080, 408.000], ["M9", 100.936, 392.000], ["M9", 100.936, 400.000], ["M9", 100.936, 408.000], ["M9", 94.792, 392.000], ["M9", 94.792, 400.000], ["M9", 94.792, 408.000], ["M9", 156.232, 392.000], ["M9", 156.232, 400.000], ["M9", 156.232, 408.000], ["M9", 150.088, 392.000], ["M9", 150.088, 400.000], ["M9", 150.088, 408.000], ["M9", 143.944, 392.000], ["M9", 143.944, 400.000], ["M9", 143.944, 408.000], ["M9", 205.384, 392.000], ["M9", 205.384, 400.000], ["M9", 205.384, 408.000], ["M9", 199.240, 392.000], ["M9", 199.240, 400.000], ["M9", 199.240, 408.000], ["M9", 193.096, 392.000], ["M9", 193.096, 400.000], ["M9", 193.096, 408.000], ["M9", 254.536, 392.000], ["M9", 254.536, 400.000], ["M9", 254.536, 408.000], ["M9", 248.392, 392.000], ["M9", 248.392, 400.000], ["M9", 248.392, 408.000], ["M9", 242.248, 392.000], ["M9", 242.248, 400.000], ["M9", 242.248, 408.000], ["M9", 303.688, 392.000], ["M9", 303.688, 400.000], ["M9", 303.688, 408.000], ["M9", 297.544, 392.000], ["M9", 297.544, 400.000], ["M9", 297.544, 408.000], ["M9", 352.840, 392.000], ["M9", 352.840, 400.000], ["M9", 352.840, 408.000], ["M9", 346.696, 392.000], ["M9", 346.696, 400.000], ["M9", 346.696, 408.000], ["M9", 401.992, 392.000], ["M9", 401.992, 400.000], ["M9", 401.992, 408.000], ["M9", 395.848, 392.000], ["M9", 395.848, 400.000], ["M9", 395.848, 408.000], ["M9", 457.288, 392.000], ["M9", 457.288, 400.000], ["M9", 457.288, 408.000], ["M9", 451.144, 392.000], ["M9", 451.144, 400.000], ["M9", 451.144, 408.000], ["M9", 445.000, 392.000], ["M9", 445.000, 400.000], ["M9", 445.000, 408.000], ["M9", 506.440, 392.000], ["M9", 506.440, 400.000], ["M9", 506.440, 408.000], ["M9", 500.296, 392.000], ["M9", 500.296, 400.000], ["M9", 500.296, 408.000], ["M9", 494.152, 392.000], ["M9", 494.152, 400.000], ["M9", 494.152, 408.000], ["M9", 57.928, 442.000], ["M9", 57.928, 450.000], ["M9", 57.928, 458.000], ["M9", 51.784, 442.000], ["M9", 51.784, 450.000], ["M9", 51.784, 458.000], ["M9", 45.640, 442.000], ["M9", 45.640, 450.000], ["M9", 45.640, 458.000], ["M9", 107.080, 442.000], ["M9", 107.080, 450.000], ["M9", 107.080, 458.000], ["M9", 100.936, 442.000], ["M9", 100.936, 450.000], ["M9", 100.936, 458.000], ["M9", 94.792, 442.000], ["M9", 94.792, 450.000], ["M9", 94.792, 458.000], ["M9", 156.232, 442.000], ["M9", 156.232, 450.000], ["M9", 156.232, 458.000], ["M9", 150.088, 442.000], ["M9", 150.088, 450.000], ["M9", 150.088, 458.000], ["M9", 143.944, 442.000], ["M9", 143.944, 450.000], ["M9", 143.944, 458.000], ["M9", 205.384, 442.000], ["M9", 205.384, 450.000], ["M9", 205.384, 458.000], ["M9", 199.240, 442.000], ["M9", 199.240, 450.000], ["M9", 199.240, 458.000], ["M9", 193.096, 442.000], ["M9", 193.096, 450.000], ["M9", 193.096, 458.000], ["M9", 254.536, 442.000], ["M9", 254.536, 450.000], ["M9", 254.536, 458.000], ["M9", 248.392, 442.000], ["M9", 248.392, 450.000], ["M9", 248.392, 458.000], ["M9", 242.248, 442.000], ["M9", 242.248, 450.000], ["M9", 242.248, 458.000], ["M9", 303.688, 442.000], ["M9", 303.688, 450.000], ["M9", 303.688, 458.000], ["M9", 297.544, 442.000], ["M9", 297.544, 450.000], ["M9", 297.544, 458.000], ["M9", 352.840, 442.000], ["M9", 352.840, 450.000], ["M9", 352.840, 458.000], ["M9", 346.696, 442.000], ["M9", 346.696, 450.000], ["M9", 346.696, 458.000], ["M9", 401.992, 442.000], ["M9", 401.992, 450.000], ["M9", 401.992, 458.000], ["M9", 395.848, 442.000], ["M9", 395.848, 450.000], ["M9", 395.848, 458.000], ["M9", 457.288, 442.000], ["M9", 457.288, 450.000], ["M9", 457.288, 458.000], ["M9", 451.144, 442.000], ["M9", 451.144, 450.000], ["M9", 451.144, 458.000], ["M9", 445.000, 442.000], ["M9", 445.000, 450.000], ["M9", 445.000, 458.000], ["M9", 506.440, 442.000], ["M9", 506.440, 450.000], ["M9", 506.440, 458.000], ["M9", 500.296, 442.000], ["M9", 500.296, 450.000], ["M9", 500.296, 458.000], ["M9", 494.152, 442.000], ["M9", 494.152, 450.000], ["M9", 494.152, 458.000], ["M9", 57.928, 492.000], ["M9", 57.928, 500.000], ["M9", 57.928, 508.000], ["M9", 51.784, 492.000], ["M9", 51.784, 500.000], ["M9", 51.784, 508.000], ["M9", 45.640, 492.000], ["M9", 45.640, 500.000], ["M9", 45.640, 508.000], ["M9", 107.080, 492.000], ["M9", 107.080, 500.000], ["M9", 107.080, 508.000], ["M9", 100.936, 492.000], ["M9", 100.936, 500.000], ["M9", 100.936, 508.000], ["M9", 94.792, 492.000], ["M9", 94.792, 500.000], ["M9", 94.792, 508.000], ["M9", 156.232, 492.000], ["M9", 156.232, 500.000], ["M9", 156.232, 508.000], ["M9", 150.088, 492.000], ["M9", 150.088, 500.000], ["M9", 150.088, 508.000], ["M9", 143.944, 492.000], ["M9", 143.944, 500.000], ["M9", 143.944, 508.000], ["M9", 205.384, 492.000], ["M9", 205.384, 500.000], ["M9", 205.384, 508.000], ["M9", 199.240, 492.000], ["M9", 199.240, 500.000], ["M9", 199.240, 508.000], ["M9", 193.096, 492.000], ["M9", 193.096, 500.000], ["M9", 193.096, 508.000], ["M9", 254.536, 492.000], ["M9", 254.536, 500.000], ["M9", 254.536, 508.000], ["M9", 248.392, 492.000], ["M9", 248.392, 500.000], ["M9", 248.392, 508.000], ["M9", 242.248, 492.000], ["M9", 242.248, 500.000], ["M9", 242.248, 508.000], ["M9", 303.688, 492.000], ["M9", 303.688, 500.000], ["M9", 303.688, 508.000], ["M9", 297.544, 492.000], ["M9", 297.544, 500.000], ["M9", 297.544, 508.000], ["M9", 352.840, 492.000], ["M9", 352.840, 500.000], ["M9", 352.840, 508.000], ["M9", 346.696, 492.000], ["M9", 346.696, 500.000], ["M9", 346.696, 508.000], ["M9", 401.992, 492.000], ["M9", 401.992, 500.000], ["M9", 401.992, 508.000], ["M9", 395.848, 492.000], ["M9", 395.848, 500.000], ["M9", 395.848, 508.000], ["M9", 457.288, 492.000], ["M9", 457.288, 500.000], ["M9", 457.288, 508.000], ["M9", 451.144, 492.000], ["M9", 451.144, 500.000], ["M9", 451.144, 508.000], ["M9", 445.000, 492.000], ["M9", 445.000, 500.000], ["M9", 445.000, 508.000], ["M9", 506.440, 492.000], ["M9", 506.440, 500.000], ["M9", 506.440, 508.000], ["M9", 500.296, 492.000], ["M9", 500.296, 500.000], ["M9", 500.296, 508.000], ["M9", 494.152, 492.000], ["M9", 494.152, 500.000], ["M9", 494.152, 508.000]]
