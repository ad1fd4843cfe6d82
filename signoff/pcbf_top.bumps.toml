[power]
# Bumps on a 40 um grid for each rail, points on the M9 straps under each 16 um pad,
# written by scripts/gen_bumps.py from 2_floorplan.odb
# VDD: 105 bumps, 630 points
sources.VDD = [
  ["M9", 16.000, 14.000],
  ["M9", 16.000, 20.000],
  ["M9", 16.000, 26.000],
  ["M9", 24.000, 14.000],
  ["M9", 24.000, 20.000],
  ["M9", 24.000, 26.000],
  ["M9", 56.000, 14.000],
  ["M9", 56.000, 20.000],
  ["M9", 56.000, 26.000],
  ["M9", 64.000, 14.000],
  ["M9", 64.000, 20.000],
  ["M9", 64.000, 26.000],
  ["M9", 96.000, 14.000],
  ["M9", 96.000, 20.000],
  ["M9", 96.000, 26.000],
  ["M9", 104.000, 14.000],
  ["M9", 104.000, 20.000],
  ["M9", 104.000, 26.000],
  ["M9", 136.000, 14.000],
  ["M9", 136.000, 20.000],
  ["M9", 136.000, 26.000],
  ["M9", 144.000, 14.000],
  ["M9", 144.000, 20.000],
  ["M9", 144.000, 26.000],
  ["M9", 176.000, 14.000],
  ["M9", 176.000, 20.000],
  ["M9", 176.000, 26.000],
  ["M9", 184.000, 14.000],
  ["M9", 184.000, 20.000],
  ["M9", 184.000, 26.000],
  ["M9", 216.000, 14.000],
  ["M9", 216.000, 20.000],
  ["M9", 216.000, 26.000],
  ["M9", 224.000, 14.000],
  ["M9", 224.000, 20.000],
  ["M9", 224.000, 26.000],
  ["M9", 256.000, 14.000],
  ["M9", 256.000, 20.000],
  ["M9", 256.000, 26.000],
  ["M9", 264.000, 14.000],
  ["M9", 264.000, 20.000],
  ["M9", 264.000, 26.000],
  ["M9", 296.000, 14.000],
  ["M9", 296.000, 20.000],
  ["M9", 296.000, 26.000],
  ["M9", 304.000, 14.000],
  ["M9", 304.000, 20.000],
  ["M9", 304.000, 26.000],
  ["M9", 336.000, 14.000],
  ["M9", 336.000, 20.000],
  ["M9", 336.000, 26.000],
  ["M9", 344.000, 14.000],
  ["M9", 344.000, 20.000],
  ["M9", 344.000, 26.000],
  ["M9", 376.000, 14.000],
  ["M9", 376.000, 20.000],
  ["M9", 376.000, 26.000],
  ["M9", 384.000, 14.000],
  ["M9", 384.000, 20.000],
  ["M9", 384.000, 26.000],
  ["M9", 416.000, 14.000],
  ["M9", 416.000, 20.000],
  ["M9", 416.000, 26.000],
  ["M9", 424.000, 14.000],
  ["M9", 424.000, 20.000],
  ["M9", 424.000, 26.000],
  ["M9", 456.000, 14.000],
  ["M9", 456.000, 20.000],
  ["M9", 456.000, 26.000],
  ["M9", 464.000, 14.000],
  ["M9", 464.000, 20.000],
  ["M9", 464.000, 26.000],
  ["M9", 496.000, 14.000],
  ["M9", 496.000, 20.000],
  ["M9", 496.000, 26.000],
  ["M9", 504.000, 14.000],
  ["M9", 504.000, 20.000],
  ["M9", 504.000, 26.000],
  ["M9", 16.000, 54.000],
  ["M9", 16.000, 60.000],
  ["M9", 16.000, 66.000],
  ["M9", 24.000, 54.000],
  ["M9", 24.000, 60.000],
  ["M9", 24.000, 66.000],
  ["M9", 56.000, 54.000],
  ["M9", 56.000, 60.000],
  ["M9", 56.000, 66.000],
  ["M9", 64.000, 54.000],
  ["M9", 64.000, 60.000],
  ["M9", 64.000, 66.000],
  ["M9", 96.000, 54.000],
  ["M9", 96.000, 60.000],
  ["M9", 96.000, 66.000],
  ["M9", 104.000, 54.000],
  ["M9", 104.000, 60.000],
  ["M9", 104.000, 66.000],
  ["M9", 136.000, 54.000],
  ["M9", 136.000, 60.000],
  ["M9", 136.000, 66.000],
  ["M9", 144.000, 54.000],
  ["M9", 144.000, 60.000],
  ["M9", 144.000, 66.000],
  ["M9", 176.000, 54.000],
  ["M9", 176.000, 60.000],
  ["M9", 176.000, 66.000],
  ["M9", 184.000, 54.000],
  ["M9", 184.000, 60.000],
  ["M9", 184.000, 66.000],
  ["M9", 216.000, 54.000],
  ["M9", 216.000, 60.000],
  ["M9", 216.000, 66.000],
  ["M9", 224.000, 54.000],
  ["M9", 224.000, 60.000],
  ["M9", 224.000, 66.000],
  ["M9", 256.000, 54.000],
  ["M9", 256.000, 60.000],
  ["M9", 256.000, 66.000],
  ["M9", 264.000, 54.000],
  ["M9", 264.000, 60.000],
  ["M9", 264.000, 66.000],
  ["M9", 296.000, 54.000],
  ["M9", 296.000, 60.000],
  ["M9", 296.000, 66.000],
  ["M9", 304.000, 54.000],
  ["M9", 304.000, 60.000],
  ["M9", 304.000, 66.000],
  ["M9", 336.000, 54.000],
  ["M9", 336.000, 60.000],
  ["M9", 336.000, 66.000],
  ["M9", 344.000, 54.000],
  ["M9", 344.000, 60.000],
  ["M9", 344.000, 66.000],
  ["M9", 376.000, 54.000],
  ["M9", 376.000, 60.000],
  ["M9", 376.000, 66.000],
  ["M9", 384.000, 54.000],
  ["M9", 384.000, 60.000],
  ["M9", 384.000, 66.000],
  ["M9", 416.000, 54.000],
  ["M9", 416.000, 60.000],
  ["M9", 416.000, 66.000],
  ["M9", 424.000, 54.000],
  ["M9", 424.000, 60.000],
  ["M9", 424.000, 66.000],
  ["M9", 456.000, 54.000],
  ["M9", 456.000, 60.000],
  ["M9", 456.000, 66.000],
  ["M9", 464.000, 54.000],
  ["M9", 464.000, 60.000],
  ["M9", 464.000, 66.000],
  ["M9", 496.000, 54.000],
  ["M9", 496.000, 60.000],
  ["M9", 496.000, 66.000],
  ["M9", 504.000, 54.000],
  ["M9", 504.000, 60.000],
  ["M9", 504.000, 66.000],
  ["M9", 16.000, 94.000],
  ["M9", 16.000, 100.000],
  ["M9", 16.000, 106.000],
  ["M9", 24.000, 94.000],
  ["M9", 24.000, 100.000],
  ["M9", 24.000, 106.000],
  ["M9", 56.000, 94.000],
  ["M9", 56.000, 100.000],
  ["M9", 56.000, 106.000],
  ["M9", 64.000, 94.000],
  ["M9", 64.000, 100.000],
  ["M9", 64.000, 106.000],
  ["M9", 96.000, 94.000],
  ["M9", 96.000, 100.000],
  ["M9", 96.000, 106.000],
  ["M9", 104.000, 94.000],
  ["M9", 104.000, 100.000],
  ["M9", 104.000, 106.000],
  ["M9", 136.000, 94.000],
  ["M9", 136.000, 100.000],
  ["M9", 136.000, 106.000],
  ["M9", 144.000, 94.000],
  ["M9", 144.000, 100.000],
  ["M9", 144.000, 106.000],
  ["M9", 176.000, 94.000],
  ["M9", 176.000, 100.000],
  ["M9", 176.000, 106.000],
  ["M9", 184.000, 94.000],
  ["M9", 184.000, 100.000],
  ["M9", 184.000, 106.000],
  ["M9", 216.000, 94.000],
  ["M9", 216.000, 100.000],
  ["M9", 216.000, 106.000],
  ["M9", 224.000, 94.000],
  ["M9", 224.000, 100.000],
  ["M9", 224.000, 106.000],
  ["M9", 256.000, 94.000],
  ["M9", 256.000, 100.000],
  ["M9", 256.000, 106.000],
  ["M9", 264.000, 94.000],
  ["M9", 264.000, 100.000],
  ["M9", 264.000, 106.000],
  ["M9", 296.000, 94.000],
  ["M9", 296.000, 100.000],
  ["M9", 296.000, 106.000],
  ["M9", 304.000, 94.000],
  ["M9", 304.000, 100.000],
  ["M9", 304.000, 106.000],
  ["M9", 336.000, 94.000],
  ["M9", 336.000, 100.000],
  ["M9", 336.000, 106.000],
  ["M9", 344.000, 94.000],
  ["M9", 344.000, 100.000],
  ["M9", 344.000, 106.000],
  ["M9", 376.000, 94.000],
  ["M9", 376.000, 100.000],
  ["M9", 376.000, 106.000],
  ["M9", 384.000, 94.000],
  ["M9", 384.000, 100.000],
  ["M9", 384.000, 106.000],
  ["M9", 416.000, 94.000],
  ["M9", 416.000, 100.000],
  ["M9", 416.000, 106.000],
  ["M9", 424.000, 94.000],
  ["M9", 424.000, 100.000],
  ["M9", 424.000, 106.000],
  ["M9", 456.000, 94.000],
  ["M9", 456.000, 100.000],
  ["M9", 456.000, 106.000],
  ["M9", 464.000, 94.000],
  ["M9", 464.000, 100.000],
  ["M9", 464.000, 106.000],
  ["M9", 496.000, 94.000],
  ["M9", 496.000, 100.000],
  ["M9", 496.000, 106.000],
  ["M9", 504.000, 94.000],
  ["M9", 504.000, 100.000],
  ["M9", 504.000, 106.000],
  ["M9", 16.000, 134.000],
  ["M9", 16.000, 140.000],
  ["M9", 16.000, 146.000],
  ["M9", 24.000, 134.000],
  ["M9", 24.000, 140.000],
  ["M9", 24.000, 146.000],
  ["M9", 56.000, 134.000],
  ["M9", 56.000, 140.000],
  ["M9", 56.000, 146.000],
  ["M9", 64.000, 134.000],
  ["M9", 64.000, 140.000],
  ["M9", 64.000, 146.000],
  ["M9", 96.000, 134.000],
  ["M9", 96.000, 140.000],
  ["M9", 96.000, 146.000],
  ["M9", 104.000, 134.000],
  ["M9", 104.000, 140.000],
  ["M9", 104.000, 146.000],
  ["M9", 136.000, 134.000],
  ["M9", 136.000, 140.000],
  ["M9", 136.000, 146.000],
  ["M9", 144.000, 134.000],
  ["M9", 144.000, 140.000],
  ["M9", 144.000, 146.000],
  ["M9", 176.000, 134.000],
  ["M9", 176.000, 140.000],
  ["M9", 176.000, 146.000],
  ["M9", 184.000, 134.000],
  ["M9", 184.000, 140.000],
  ["M9", 184.000, 146.000],
  ["M9", 216.000, 134.000],
  ["M9", 216.000, 140.000],
  ["M9", 216.000, 146.000],
  ["M9", 224.000, 134.000],
  ["M9", 224.000, 140.000],
  ["M9", 224.000, 146.000],
  ["M9", 256.000, 134.000],
  ["M9", 256.000, 140.000],
  ["M9", 256.000, 146.000],
  ["M9", 264.000, 134.000],
  ["M9", 264.000, 140.000],
  ["M9", 264.000, 146.000],
  ["M9", 296.000, 134.000],
  ["M9", 296.000, 140.000],
  ["M9", 296.000, 146.000],
  ["M9", 304.000, 134.000],
  ["M9", 304.000, 140.000],
  ["M9", 304.000, 146.000],
  ["M9", 336.000, 134.000],
  ["M9", 336.000, 140.000],
  ["M9", 336.000, 146.000],
  ["M9", 344.000, 134.000],
  ["M9", 344.000, 140.000],
  ["M9", 344.000, 146.000],
  ["M9", 376.000, 134.000],
  ["M9", 376.000, 140.000],
  ["M9", 376.000, 146.000],
  ["M9", 384.000, 134.000],
  ["M9", 384.000, 140.000],
  ["M9", 384.000, 146.000],
  ["M9", 416.000, 134.000],
  ["M9", 416.000, 140.000],
  ["M9", 416.000, 146.000],
  ["M9", 424.000, 134.000],
  ["M9", 424.000, 140.000],
  ["M9", 424.000, 146.000],
  ["M9", 456.000, 134.000],
  ["M9", 456.000, 140.000],
  ["M9", 456.000, 146.000],
  ["M9", 464.000, 134.000],
  ["M9", 464.000, 140.000],
  ["M9", 464.000, 146.000],
  ["M9", 496.000, 134.000],
  ["M9", 496.000, 140.000],
  ["M9", 496.000, 146.000],
  ["M9", 504.000, 134.000],
  ["M9", 504.000, 140.000],
  ["M9", 504.000, 146.000],
  ["M9", 16.000, 174.000],
  ["M9", 16.000, 180.000],
  ["M9", 16.000, 186.000],
  ["M9", 24.000, 174.000],
  ["M9", 24.000, 180.000],
  ["M9", 24.000, 186.000],
  ["M9", 56.000, 174.000],
  ["M9", 56.000, 180.000],
  ["M9", 56.000, 186.000],
  ["M9", 64.000, 174.000],
  ["M9", 64.000, 180.000],
  ["M9", 64.000, 186.000],
  ["M9", 96.000, 174.000],
  ["M9", 96.000, 180.000],
  ["M9", 96.000, 186.000],
  ["M9", 104.000, 174.000],
  ["M9", 104.000, 180.000],
  ["M9", 104.000, 186.000],
  ["M9", 136.000, 174.000],
  ["M9", 136.000, 180.000],
  ["M9", 136.000, 186.000],
  ["M9", 144.000, 174.000],
  ["M9", 144.000, 180.000],
  ["M9", 144.000, 186.000],
  ["M9", 176.000, 174.000],
  ["M9", 176.000, 180.000],
  ["M9", 176.000, 186.000],
  ["M9", 184.000, 174.000],
  ["M9", 184.000, 180.000],
  ["M9", 184.000, 186.000],
  ["M9", 216.000, 174.000],
  ["M9", 216.000, 180.000],
  ["M9", 216.000, 186.000],
  ["M9", 224.000, 174.000],
  ["M9", 224.000, 180.000],
  ["M9", 224.000, 186.000],
  ["M9", 256.000, 174.000],
  ["M9", 256.000, 180.000],
  ["M9", 256.000, 186.000],
  ["M9", 264.000, 174.000],
  ["M9", 264.000, 180.000],
  ["M9", 264.000, 186.000],
  ["M9", 296.000, 174.000],
  ["M9", 296.000, 180.000],
  ["M9", 296.000, 186.000],
  ["M9", 304.000, 174.000],
  ["M9", 304.000, 180.000],
  ["M9", 304.000, 186.000],
  ["M9", 336.000, 174.000],
  ["M9", 336.000, 180.000],
  ["M9", 336.000, 186.000],
  ["M9", 344.000, 174.000],
  ["M9", 344.000, 180.000],
  ["M9", 344.000, 186.000],
  ["M9", 376.000, 174.000],
  ["M9", 376.000, 180.000],
  ["M9", 376.000, 186.000],
  ["M9", 384.000, 174.000],
  ["M9", 384.000, 180.000],
  ["M9", 384.000, 186.000],
  ["M9", 416.000, 174.000],
  ["M9", 416.000, 180.000],
  ["M9", 416.000, 186.000],
  ["M9", 424.000, 174.000],
  ["M9", 424.000, 180.000],
  ["M9", 424.000, 186.000],
  ["M9", 456.000, 174.000],
  ["M9", 456.000, 180.000],
  ["M9", 456.000, 186.000],
  ["M9", 464.000, 174.000],
  ["M9", 464.000, 180.000],
  ["M9", 464.000, 186.000],
  ["M9", 496.000, 174.000],
  ["M9", 496.000, 180.000],
  ["M9", 496.000, 186.000],
  ["M9", 504.000, 174.000],
  ["M9", 504.000, 180.000],
  ["M9", 504.000, 186.000],
  ["M9", 16.000, 214.000],
  ["M9", 16.000, 220.000],
  ["M9", 16.000, 226.000],
  ["M9", 24.000, 214.000],
  ["M9", 24.000, 220.000],
  ["M9", 24.000, 226.000],
  ["M9", 56.000, 214.000],
  ["M9", 56.000, 220.000],
  ["M9", 56.000, 226.000],
  ["M9", 64.000, 214.000],
  ["M9", 64.000, 220.000],
  ["M9", 64.000, 226.000],
  ["M9", 96.000, 214.000],
  ["M9", 96.000, 220.000],
  ["M9", 96.000, 226.000],
  ["M9", 104.000, 214.000],
  ["M9", 104.000, 220.000],
  ["M9", 104.000, 226.000],
  ["M9", 136.000, 214.000],
  ["M9", 136.000, 220.000],
  ["M9", 136.000, 226.000],
  ["M9", 144.000, 214.000],
  ["M9", 144.000, 220.000],
  ["M9", 144.000, 226.000],
  ["M9", 176.000, 214.000],
  ["M9", 176.000, 220.000],
  ["M9", 176.000, 226.000],
  ["M9", 184.000, 214.000],
  ["M9", 184.000, 220.000],
  ["M9", 184.000, 226.000],
  ["M9", 216.000, 214.000],
  ["M9", 216.000, 220.000],
  ["M9", 216.000, 226.000],
  ["M9", 224.000, 214.000],
  ["M9", 224.000, 220.000],
  ["M9", 224.000, 226.000],
  ["M9", 256.000, 214.000],
  ["M9", 256.000, 220.000],
  ["M9", 256.000, 226.000],
  ["M9", 264.000, 214.000],
  ["M9", 264.000, 220.000],
  ["M9", 264.000, 226.000],
  ["M9", 296.000, 214.000],
  ["M9", 296.000, 220.000],
  ["M9", 296.000, 226.000],
  ["M9", 304.000, 214.000],
  ["M9", 304.000, 220.000],
  ["M9", 304.000, 226.000],
  ["M9", 336.000, 214.000],
  ["M9", 336.000, 220.000],
  ["M9", 336.000, 226.000],
  ["M9", 344.000, 214.000],
  ["M9", 344.000, 220.000],
  ["M9", 344.000, 226.000],
  ["M9", 376.000, 214.000],
  ["M9", 376.000, 220.000],
  ["M9", 376.000, 225.800],
  ["M9", 384.000, 214.000],
  ["M9", 384.000, 220.000],
  ["M9", 384.000, 225.800],
  ["M9", 416.000, 214.000],
  ["M9", 416.000, 220.000],
  ["M9", 416.000, 225.800],
  ["M9", 424.000, 214.000],
  ["M9", 424.000, 220.000],
  ["M9", 424.000, 225.800],
  ["M9", 456.000, 214.000],
  ["M9", 456.000, 220.000],
  ["M9", 456.000, 225.800],
  ["M9", 464.000, 214.000],
  ["M9", 464.000, 220.000],
  ["M9", 464.000, 225.800],
  ["M9", 496.000, 214.000],
  ["M9", 496.000, 220.000],
  ["M9", 496.000, 225.800],
  ["M9", 504.000, 214.000],
  ["M9", 504.000, 220.000],
  ["M9", 504.000, 225.800],
  ["M9", 16.000, 254.000],
  ["M9", 16.000, 260.000],
  ["M9", 16.000, 266.000],
  ["M9", 24.000, 254.000],
  ["M9", 24.000, 260.000],
  ["M9", 24.000, 266.000],
  ["M9", 56.000, 254.000],
  ["M9", 56.000, 260.000],
  ["M9", 56.000, 266.000],
  ["M9", 64.000, 254.000],
  ["M9", 64.000, 260.000],
  ["M9", 64.000, 266.000],
  ["M9", 96.000, 254.000],
  ["M9", 96.000, 260.000],
  ["M9", 96.000, 266.000],
  ["M9", 104.000, 254.000],
  ["M9", 104.000, 260.000],
  ["M9", 104.000, 266.000],
  ["M9", 136.000, 254.000],
  ["M9", 136.000, 260.000],
  ["M9", 136.000, 266.000],
  ["M9", 144.000, 254.000],
  ["M9", 144.000, 260.000],
  ["M9", 144.000, 266.000],
  ["M9", 176.000, 254.000],
  ["M9", 176.000, 260.000],
  ["M9", 176.000, 266.000],
  ["M9", 184.000, 254.000],
  ["M9", 184.000, 260.000],
  ["M9", 184.000, 266.000],
  ["M9", 216.000, 254.000],
  ["M9", 216.000, 260.000],
  ["M9", 216.000, 266.000],
  ["M9", 224.000, 254.000],
  ["M9", 224.000, 260.000],
  ["M9", 224.000, 266.000],
  ["M9", 256.000, 254.000],
  ["M9", 256.000, 260.000],
  ["M9", 256.000, 266.000],
  ["M9", 264.000, 254.000],
  ["M9", 264.000, 260.000],
  ["M9", 264.000, 266.000],
  ["M9", 296.000, 254.000],
  ["M9", 296.000, 260.000],
  ["M9", 296.000, 266.000],
  ["M9", 304.000, 254.000],
  ["M9", 304.000, 260.000],
  ["M9", 304.000, 266.000],
  ["M9", 336.000, 254.000],
  ["M9", 336.000, 260.000],
  ["M9", 336.000, 266.000],
  ["M9", 344.000, 254.000],
  ["M9", 344.000, 260.000],
  ["M9", 344.000, 266.000],
  ["M9", 16.000, 294.000],
  ["M9", 16.000, 300.000],
  ["M9", 16.000, 306.000],
  ["M9", 24.000, 294.000],
  ["M9", 24.000, 300.000],
  ["M9", 24.000, 306.000],
  ["M9", 56.000, 294.000],
  ["M9", 56.000, 300.000],
  ["M9", 56.000, 306.000],
  ["M9", 64.000, 294.000],
  ["M9", 64.000, 300.000],
  ["M9", 64.000, 306.000],
  ["M9", 96.000, 294.000],
  ["M9", 96.000, 300.000],
  ["M9", 96.000, 306.000],
  ["M9", 104.000, 294.000],
  ["M9", 104.000, 300.000],
  ["M9", 104.000, 306.000],
  ["M9", 136.000, 294.000],
  ["M9", 136.000, 300.000],
  ["M9", 136.000, 306.000],
  ["M9", 144.000, 294.000],
  ["M9", 144.000, 300.000],
  ["M9", 144.000, 306.000],
  ["M9", 176.000, 294.000],
  ["M9", 176.000, 300.000],
  ["M9", 176.000, 306.000],
  ["M9", 184.000, 294.000],
  ["M9", 184.000, 300.000],
  ["M9", 184.000, 306.000],
  ["M9", 216.000, 294.000],
  ["M9", 216.000, 300.000],
  ["M9", 216.000, 306.000],
  ["M9", 224.000, 294.000],
  ["M9", 224.000, 300.000],
  ["M9", 224.000, 306.000],
  ["M9", 256.000, 294.000],
  ["M9", 256.000, 300.000],
  ["M9", 256.000, 306.000],
  ["M9", 264.000, 294.000],
  ["M9", 264.000, 300.000],
  ["M9", 264.000, 306.000],
  ["M9", 296.000, 294.000],
  ["M9", 296.000, 300.000],
  ["M9", 296.000, 306.000],
  ["M9", 304.000, 294.000],
  ["M9", 304.000, 300.000],
  ["M9", 304.000, 306.000],
  ["M9", 336.000, 294.000],
  ["M9", 336.000, 300.000],
  ["M9", 336.000, 306.000],
  ["M9", 344.000, 294.000],
  ["M9", 344.000, 300.000],
  ["M9", 344.000, 306.000],
  ["M9", 16.000, 334.000],
  ["M9", 16.000, 340.000],
  ["M9", 16.000, 346.000],
  ["M9", 24.000, 334.000],
  ["M9", 24.000, 340.000],
  ["M9", 24.000, 346.000],
  ["M9", 56.000, 334.000],
  ["M9", 56.000, 340.000],
  ["M9", 56.000, 346.000],
  ["M9", 64.000, 334.000],
  ["M9", 64.000, 340.000],
  ["M9", 64.000, 346.000],
  ["M9", 96.000, 334.000],
  ["M9", 96.000, 340.000],
  ["M9", 96.000, 346.000],
  ["M9", 104.000, 334.000],
  ["M9", 104.000, 340.000],
  ["M9", 104.000, 346.000],
  ["M9", 136.000, 334.000],
  ["M9", 136.000, 340.000],
  ["M9", 136.000, 346.000],
  ["M9", 144.000, 334.000],
  ["M9", 144.000, 340.000],
  ["M9", 144.000, 346.000],
  ["M9", 176.000, 334.000],
  ["M9", 176.000, 340.000],
  ["M9", 176.000, 346.000],
  ["M9", 184.000, 334.000],
  ["M9", 184.000, 340.000],
  ["M9", 184.000, 346.000],
  ["M9", 216.000, 334.000],
  ["M9", 216.000, 340.000],
  ["M9", 216.000, 346.000],
  ["M9", 224.000, 334.000],
  ["M9", 224.000, 340.000],
  ["M9", 224.000, 346.000],
  ["M9", 256.000, 334.000],
  ["M9", 256.000, 340.000],
  ["M9", 256.000, 346.000],
  ["M9", 264.000, 334.000],
  ["M9", 264.000, 340.000],
  ["M9", 264.000, 346.000],
  ["M9", 296.000, 334.000],
  ["M9", 296.000, 340.000],
  ["M9", 296.000, 346.000],
  ["M9", 304.000, 334.000],
  ["M9", 304.000, 340.000],
  ["M9", 304.000, 346.000],
  ["M9", 336.000, 334.000],
  ["M9", 336.000, 340.000],
  ["M9", 336.000, 346.000],
  ["M9", 344.000, 334.000],
  ["M9", 344.000, 340.000],
  ["M9", 344.000, 346.000],
]
# VSS: 92 bumps, 552 points
sources.VSS = [
  ["M9", 36.000, 34.000],
  ["M9", 36.000, 40.000],
  ["M9", 36.000, 46.000],
  ["M9", 44.000, 34.000],
  ["M9", 44.000, 40.000],
  ["M9", 44.000, 46.000],
  ["M9", 76.000, 34.000],
  ["M9", 76.000, 40.000],
  ["M9", 76.000, 46.000],
  ["M9", 84.000, 34.000],
  ["M9", 84.000, 40.000],
  ["M9", 84.000, 46.000],
  ["M9", 116.000, 34.000],
  ["M9", 116.000, 40.000],
  ["M9", 116.000, 46.000],
  ["M9", 124.000, 34.000],
  ["M9", 124.000, 40.000],
  ["M9", 124.000, 46.000],
  ["M9", 156.000, 34.000],
  ["M9", 156.000, 40.000],
  ["M9", 156.000, 46.000],
  ["M9", 164.000, 34.000],
  ["M9", 164.000, 40.000],
  ["M9", 164.000, 46.000],
  ["M9", 196.000, 34.000],
  ["M9", 196.000, 40.000],
  ["M9", 196.000, 46.000],
  ["M9", 204.000, 34.000],
  ["M9", 204.000, 40.000],
  ["M9", 204.000, 46.000],
  ["M9", 236.000, 34.000],
  ["M9", 236.000, 40.000],
  ["M9", 236.000, 46.000],
  ["M9", 244.000, 34.000],
  ["M9", 244.000, 40.000],
  ["M9", 244.000, 46.000],
  ["M9", 276.000, 34.000],
  ["M9", 276.000, 40.000],
  ["M9", 276.000, 46.000],
  ["M9", 284.000, 34.000],
  ["M9", 284.000, 40.000],
  ["M9", 284.000, 46.000],
  ["M9", 316.000, 34.000],
  ["M9", 316.000, 40.000],
  ["M9", 316.000, 46.000],
  ["M9", 324.000, 34.000],
  ["M9", 324.000, 40.000],
  ["M9", 324.000, 46.000],
  ["M9", 356.000, 34.000],
  ["M9", 356.000, 40.000],
  ["M9", 356.000, 46.000],
  ["M9", 364.000, 34.000],
  ["M9", 364.000, 40.000],
  ["M9", 364.000, 46.000],
  ["M9", 396.000, 34.000],
  ["M9", 396.000, 40.000],
  ["M9", 396.000, 46.000],
  ["M9", 404.000, 34.000],
  ["M9", 404.000, 40.000],
  ["M9", 404.000, 46.000],
  ["M9", 436.000, 34.000],
  ["M9", 436.000, 40.000],
  ["M9", 436.000, 46.000],
  ["M9", 444.000, 34.000],
  ["M9", 444.000, 40.000],
  ["M9", 444.000, 46.000],
  ["M9", 476.000, 34.000],
  ["M9", 476.000, 40.000],
  ["M9", 476.000, 46.000],
  ["M9", 484.000, 34.000],
  ["M9", 484.000, 40.000],
  ["M9", 484.000, 46.000],
  ["M9", 516.000, 34.000],
  ["M9", 516.000, 40.000],
  ["M9", 516.000, 46.000],
  ["M9", 524.000, 34.000],
  ["M9", 524.000, 40.000],
  ["M9", 524.000, 46.000],
  ["M9", 36.000, 74.000],
  ["M9", 36.000, 80.000],
  ["M9", 36.000, 86.000],
  ["M9", 44.000, 74.000],
  ["M9", 44.000, 80.000],
  ["M9", 44.000, 86.000],
  ["M9", 76.000, 74.000],
  ["M9", 76.000, 80.000],
  ["M9", 76.000, 86.000],
  ["M9", 84.000, 74.000],
  ["M9", 84.000, 80.000],
  ["M9", 84.000, 86.000],
  ["M9", 116.000, 74.000],
  ["M9", 116.000, 80.000],
  ["M9", 116.000, 86.000],
  ["M9", 124.000, 74.000],
  ["M9", 124.000, 80.000],
  ["M9", 124.000, 86.000],
  ["M9", 156.000, 74.000],
  ["M9", 156.000, 80.000],
  ["M9", 156.000, 86.000],
  ["M9", 164.000, 74.000],
  ["M9", 164.000, 80.000],
  ["M9", 164.000, 86.000],
  ["M9", 196.000, 74.000],
  ["M9", 196.000, 80.000],
  ["M9", 196.000, 86.000],
  ["M9", 204.000, 74.000],
  ["M9", 204.000, 80.000],
  ["M9", 204.000, 86.000],
  ["M9", 236.000, 74.000],
  ["M9", 236.000, 80.000],
  ["M9", 236.000, 86.000],
  ["M9", 244.000, 74.000],
  ["M9", 244.000, 80.000],
  ["M9", 244.000, 86.000],
  ["M9", 276.000, 74.000],
  ["M9", 276.000, 80.000],
  ["M9", 276.000, 86.000],
  ["M9", 284.000, 74.000],
  ["M9", 284.000, 80.000],
  ["M9", 284.000, 86.000],
  ["M9", 316.000, 74.000],
  ["M9", 316.000, 80.000],
  ["M9", 316.000, 86.000],
  ["M9", 324.000, 74.000],
  ["M9", 324.000, 80.000],
  ["M9", 324.000, 86.000],
  ["M9", 356.000, 74.000],
  ["M9", 356.000, 80.000],
  ["M9", 356.000, 86.000],
  ["M9", 364.000, 74.000],
  ["M9", 364.000, 80.000],
  ["M9", 364.000, 86.000],
  ["M9", 396.000, 74.000],
  ["M9", 396.000, 80.000],
  ["M9", 396.000, 86.000],
  ["M9", 404.000, 74.000],
  ["M9", 404.000, 80.000],
  ["M9", 404.000, 86.000],
  ["M9", 436.000, 74.000],
  ["M9", 436.000, 80.000],
  ["M9", 436.000, 86.000],
  ["M9", 444.000, 74.000],
  ["M9", 444.000, 80.000],
  ["M9", 444.000, 86.000],
  ["M9", 476.000, 74.000],
  ["M9", 476.000, 80.000],
  ["M9", 476.000, 86.000],
  ["M9", 484.000, 74.000],
  ["M9", 484.000, 80.000],
  ["M9", 484.000, 86.000],
  ["M9", 516.000, 74.000],
  ["M9", 516.000, 80.000],
  ["M9", 516.000, 86.000],
  ["M9", 524.000, 74.000],
  ["M9", 524.000, 80.000],
  ["M9", 524.000, 86.000],
  ["M9", 36.000, 114.000],
  ["M9", 36.000, 120.000],
  ["M9", 36.000, 126.000],
  ["M9", 44.000, 114.000],
  ["M9", 44.000, 120.000],
  ["M9", 44.000, 126.000],
  ["M9", 76.000, 114.000],
  ["M9", 76.000, 120.000],
  ["M9", 76.000, 126.000],
  ["M9", 84.000, 114.000],
  ["M9", 84.000, 120.000],
  ["M9", 84.000, 126.000],
  ["M9", 116.000, 114.000],
  ["M9", 116.000, 120.000],
  ["M9", 116.000, 126.000],
  ["M9", 124.000, 114.000],
  ["M9", 124.000, 120.000],
  ["M9", 124.000, 126.000],
  ["M9", 156.000, 114.000],
  ["M9", 156.000, 120.000],
  ["M9", 156.000, 126.000],
  ["M9", 164.000, 114.000],
  ["M9", 164.000, 120.000],
  ["M9", 164.000, 126.000],
  ["M9", 196.000, 114.000],
  ["M9", 196.000, 120.000],
  ["M9", 196.000, 126.000],
  ["M9", 204.000, 114.000],
  ["M9", 204.000, 120.000],
  ["M9", 204.000, 126.000],
  ["M9", 236.000, 114.000],
  ["M9", 236.000, 120.000],
  ["M9", 236.000, 126.000],
  ["M9", 244.000, 114.000],
  ["M9", 244.000, 120.000],
  ["M9", 244.000, 126.000],
  ["M9", 276.000, 114.000],
  ["M9", 276.000, 120.000],
  ["M9", 276.000, 126.000],
  ["M9", 284.000, 114.000],
  ["M9", 284.000, 120.000],
  ["M9", 284.000, 126.000],
  ["M9", 316.000, 114.000],
  ["M9", 316.000, 120.000],
  ["M9", 316.000, 126.000],
  ["M9", 324.000, 114.000],
  ["M9", 324.000, 120.000],
  ["M9", 324.000, 126.000],
  ["M9", 356.000, 114.000],
  ["M9", 356.000, 120.000],
  ["M9", 356.000, 126.000],
  ["M9", 364.000, 114.000],
  ["M9", 364.000, 120.000],
  ["M9", 364.000, 126.000],
  ["M9", 396.000, 114.000],
  ["M9", 396.000, 120.000],
  ["M9", 396.000, 126.000],
  ["M9", 404.000, 114.000],
  ["M9", 404.000, 120.000],
  ["M9", 404.000, 126.000],
  ["M9", 436.000, 114.000],
  ["M9", 436.000, 120.000],
  ["M9", 436.000, 126.000],
  ["M9", 444.000, 114.000],
  ["M9", 444.000, 120.000],
  ["M9", 444.000, 126.000],
  ["M9", 476.000, 114.000],
  ["M9", 476.000, 120.000],
  ["M9", 476.000, 126.000],
  ["M9", 484.000, 114.000],
  ["M9", 484.000, 120.000],
  ["M9", 484.000, 126.000],
  ["M9", 516.000, 114.000],
  ["M9", 516.000, 120.000],
  ["M9", 516.000, 126.000],
  ["M9", 524.000, 114.000],
  ["M9", 524.000, 120.000],
  ["M9", 524.000, 126.000],
  ["M9", 36.000, 154.000],
  ["M9", 36.000, 160.000],
  ["M9", 36.000, 166.000],
  ["M9", 44.000, 154.000],
  ["M9", 44.000, 160.000],
  ["M9", 44.000, 166.000],
  ["M9", 76.000, 154.000],
  ["M9", 76.000, 160.000],
  ["M9", 76.000, 166.000],
  ["M9", 84.000, 154.000],
  ["M9", 84.000, 160.000],
  ["M9", 84.000, 166.000],
  ["M9", 116.000, 154.000],
  ["M9", 116.000, 160.000],
  ["M9", 116.000, 166.000],
  ["M9", 124.000, 154.000],
  ["M9", 124.000, 160.000],
  ["M9", 124.000, 166.000],
  ["M9", 156.000, 154.000],
  ["M9", 156.000, 160.000],
  ["M9", 156.000, 166.000],
  ["M9", 164.000, 154.000],
  ["M9", 164.000, 160.000],
  ["M9", 164.000, 166.000],
  ["M9", 196.000, 154.000],
  ["M9", 196.000, 160.000],
  ["M9", 196.000, 166.000],
  ["M9", 204.000, 154.000],
  ["M9", 204.000, 160.000],
  ["M9", 204.000, 166.000],
  ["M9", 236.000, 154.000],
  ["M9", 236.000, 160.000],
  ["M9", 236.000, 166.000],
  ["M9", 244.000, 154.000],
  ["M9", 244.000, 160.000],
  ["M9", 244.000, 166.000],
  ["M9", 276.000, 154.000],
  ["M9", 276.000, 160.000],
  ["M9", 276.000, 166.000],
  ["M9", 284.000, 154.000],
  ["M9", 284.000, 160.000],
  ["M9", 284.000, 166.000],
  ["M9", 316.000, 154.000],
  ["M9", 316.000, 160.000],
  ["M9", 316.000, 166.000],
  ["M9", 324.000, 154.000],
  ["M9", 324.000, 160.000],
  ["M9", 324.000, 166.000],
  ["M9", 356.000, 154.000],
  ["M9", 356.000, 160.000],
  ["M9", 356.000, 166.000],
  ["M9", 364.000, 154.000],
  ["M9", 364.000, 160.000],
  ["M9", 364.000, 166.000],
  ["M9", 396.000, 154.000],
  ["M9", 396.000, 160.000],
  ["M9", 396.000, 166.000],
  ["M9", 404.000, 154.000],
  ["M9", 404.000, 160.000],
  ["M9", 404.000, 166.000],
  ["M9", 436.000, 154.000],
  ["M9", 436.000, 160.000],
  ["M9", 436.000, 166.000],
  ["M9", 444.000, 154.000],
  ["M9", 444.000, 160.000],
  ["M9", 444.000, 166.000],
  ["M9", 476.000, 154.000],
  ["M9", 476.000, 160.000],
  ["M9", 476.000, 166.000],
  ["M9", 484.000, 154.000],
  ["M9", 484.000, 160.000],
  ["M9", 484.000, 166.000],
  ["M9", 516.000, 154.000],
  ["M9", 516.000, 160.000],
  ["M9", 516.000, 166.000],
  ["M9", 524.000, 154.000],
  ["M9", 524.000, 160.000],
  ["M9", 524.000, 166.000],
  ["M9", 36.000, 194.000],
  ["M9", 36.000, 200.000],
  ["M9", 36.000, 206.000],
  ["M9", 44.000, 194.000],
  ["M9", 44.000, 200.000],
  ["M9", 44.000, 206.000],
  ["M9", 76.000, 194.000],
  ["M9", 76.000, 200.000],
  ["M9", 76.000, 206.000],
  ["M9", 84.000, 194.000],
  ["M9", 84.000, 200.000],
  ["M9", 84.000, 206.000],
  ["M9", 116.000, 194.000],
  ["M9", 116.000, 200.000],
  ["M9", 116.000, 206.000],
  ["M9", 124.000, 194.000],
  ["M9", 124.000, 200.000],
  ["M9", 124.000, 206.000],
  ["M9", 156.000, 194.000],
  ["M9", 156.000, 200.000],
  ["M9", 156.000, 206.000],
  ["M9", 164.000, 194.000],
  ["M9", 164.000, 200.000],
  ["M9", 164.000, 206.000],
  ["M9", 196.000, 194.000],
  ["M9", 196.000, 200.000],
  ["M9", 196.000, 206.000],
  ["M9", 204.000, 194.000],
  ["M9", 204.000, 200.000],
  ["M9", 204.000, 206.000],
  ["M9", 236.000, 194.000],
  ["M9", 236.000, 200.000],
  ["M9", 236.000, 206.000],
  ["M9", 244.000, 194.000],
  ["M9", 244.000, 200.000],
  ["M9", 244.000, 206.000],
  ["M9", 276.000, 194.000],
  ["M9", 276.000, 200.000],
  ["M9", 276.000, 206.000],
  ["M9", 284.000, 194.000],
  ["M9", 284.000, 200.000],
  ["M9", 284.000, 206.000],
  ["M9", 316.000, 194.000],
  ["M9", 316.000, 200.000],
  ["M9", 316.000, 206.000],
  ["M9", 324.000, 194.000],
  ["M9", 324.000, 200.000],
  ["M9", 324.000, 206.000],
  ["M9", 356.000, 194.000],
  ["M9", 356.000, 200.000],
  ["M9", 356.000, 206.000],
  ["M9", 364.000, 194.000],
  ["M9", 364.000, 200.000],
  ["M9", 364.000, 206.000],
  ["M9", 396.000, 194.000],
  ["M9", 396.000, 200.000],
  ["M9", 396.000, 206.000],
  ["M9", 404.000, 194.000],
  ["M9", 404.000, 200.000],
  ["M9", 404.000, 206.000],
  ["M9", 436.000, 194.000],
  ["M9", 436.000, 200.000],
  ["M9", 436.000, 206.000],
  ["M9", 444.000, 194.000],
  ["M9", 444.000, 200.000],
  ["M9", 444.000, 206.000],
  ["M9", 476.000, 194.000],
  ["M9", 476.000, 200.000],
  ["M9", 476.000, 206.000],
  ["M9", 484.000, 194.000],
  ["M9", 484.000, 200.000],
  ["M9", 484.000, 206.000],
  ["M9", 516.000, 194.000],
  ["M9", 516.000, 200.000],
  ["M9", 516.000, 206.000],
  ["M9", 524.000, 194.000],
  ["M9", 524.000, 200.000],
  ["M9", 524.000, 206.000],
  ["M9", 36.000, 234.000],
  ["M9", 36.000, 240.000],
  ["M9", 36.000, 246.000],
  ["M9", 44.000, 234.000],
  ["M9", 44.000, 240.000],
  ["M9", 44.000, 246.000],
  ["M9", 76.000, 234.000],
  ["M9", 76.000, 240.000],
  ["M9", 76.000, 246.000],
  ["M9", 84.000, 234.000],
  ["M9", 84.000, 240.000],
  ["M9", 84.000, 246.000],
  ["M9", 116.000, 234.000],
  ["M9", 116.000, 240.000],
  ["M9", 116.000, 246.000],
  ["M9", 124.000, 234.000],
  ["M9", 124.000, 240.000],
  ["M9", 124.000, 246.000],
  ["M9", 156.000, 234.000],
  ["M9", 156.000, 240.000],
  ["M9", 156.000, 246.000],
  ["M9", 164.000, 234.000],
  ["M9", 164.000, 240.000],
  ["M9", 164.000, 246.000],
  ["M9", 196.000, 234.000],
  ["M9", 196.000, 240.000],
  ["M9", 196.000, 246.000],
  ["M9", 204.000, 234.000],
  ["M9", 204.000, 240.000],
  ["M9", 204.000, 246.000],
  ["M9", 236.000, 234.000],
  ["M9", 236.000, 240.000],
  ["M9", 236.000, 246.000],
  ["M9", 244.000, 234.000],
  ["M9", 244.000, 240.000],
  ["M9", 244.000, 246.000],
  ["M9", 276.000, 234.000],
  ["M9", 276.000, 240.000],
  ["M9", 276.000, 246.000],
  ["M9", 284.000, 234.000],
  ["M9", 284.000, 240.000],
  ["M9", 284.000, 246.000],
  ["M9", 316.000, 234.000],
  ["M9", 316.000, 240.000],
  ["M9", 316.000, 246.000],
  ["M9", 324.000, 234.000],
  ["M9", 324.000, 240.000],
  ["M9", 324.000, 246.000],
  ["M9", 356.000, 234.000],
  ["M9", 356.000, 240.000],
  ["M9", 356.000, 246.000],
  ["M9", 364.000, 234.000],
  ["M9", 364.000, 240.000],
  ["M9", 364.000, 246.000],
  ["M9", 36.000, 274.000],
  ["M9", 36.000, 280.000],
  ["M9", 36.000, 286.000],
  ["M9", 44.000, 274.000],
  ["M9", 44.000, 280.000],
  ["M9", 44.000, 286.000],
  ["M9", 76.000, 274.000],
  ["M9", 76.000, 280.000],
  ["M9", 76.000, 286.000],
  ["M9", 84.000, 274.000],
  ["M9", 84.000, 280.000],
  ["M9", 84.000, 286.000],
  ["M9", 116.000, 274.000],
  ["M9", 116.000, 280.000],
  ["M9", 116.000, 286.000],
  ["M9", 124.000, 274.000],
  ["M9", 124.000, 280.000],
  ["M9", 124.000, 286.000],
  ["M9", 156.000, 274.000],
  ["M9", 156.000, 280.000],
  ["M9", 156.000, 286.000],
  ["M9", 164.000, 274.000],
  ["M9", 164.000, 280.000],
  ["M9", 164.000, 286.000],
  ["M9", 196.000, 274.000],
  ["M9", 196.000, 280.000],
  ["M9", 196.000, 286.000],
  ["M9", 204.000, 274.000],
  ["M9", 204.000, 280.000],
  ["M9", 204.000, 286.000],
  ["M9", 236.000, 274.000],
  ["M9", 236.000, 280.000],
  ["M9", 236.000, 286.000],
  ["M9", 244.000, 274.000],
  ["M9", 244.000, 280.000],
  ["M9", 244.000, 286.000],
  ["M9", 276.000, 274.000],
  ["M9", 276.000, 280.000],
  ["M9", 276.000, 286.000],
  ["M9", 284.000, 274.000],
  ["M9", 284.000, 280.000],
  ["M9", 284.000, 286.000],
  ["M9", 316.000, 274.000],
  ["M9", 316.000, 280.000],
  ["M9", 316.000, 286.000],
  ["M9", 324.000, 274.000],
  ["M9", 324.000, 280.000],
  ["M9", 324.000, 286.000],
  ["M9", 356.000, 274.000],
  ["M9", 356.000, 280.000],
  ["M9", 356.000, 286.000],
  ["M9", 364.000, 274.000],
  ["M9", 364.000, 280.000],
  ["M9", 364.000, 286.000],
  ["M9", 36.000, 314.000],
  ["M9", 36.000, 320.000],
  ["M9", 36.000, 326.000],
  ["M9", 44.000, 314.000],
  ["M9", 44.000, 320.000],
  ["M9", 44.000, 326.000],
  ["M9", 76.000, 314.000],
  ["M9", 76.000, 320.000],
  ["M9", 76.000, 326.000],
  ["M9", 84.000, 314.000],
  ["M9", 84.000, 320.000],
  ["M9", 84.000, 326.000],
  ["M9", 116.000, 314.000],
  ["M9", 116.000, 320.000],
  ["M9", 116.000, 326.000],
  ["M9", 124.000, 314.000],
  ["M9", 124.000, 320.000],
  ["M9", 124.000, 326.000],
  ["M9", 156.000, 314.000],
  ["M9", 156.000, 320.000],
  ["M9", 156.000, 326.000],
  ["M9", 164.000, 314.000],
  ["M9", 164.000, 320.000],
  ["M9", 164.000, 326.000],
  ["M9", 196.000, 314.000],
  ["M9", 196.000, 320.000],
  ["M9", 196.000, 326.000],
  ["M9", 204.000, 314.000],
  ["M9", 204.000, 320.000],
  ["M9", 204.000, 326.000],
  ["M9", 236.000, 314.000],
  ["M9", 236.000, 320.000],
  ["M9", 236.000, 326.000],
  ["M9", 244.000, 314.000],
  ["M9", 244.000, 320.000],
  ["M9", 244.000, 326.000],
  ["M9", 276.000, 314.000],
  ["M9", 276.000, 320.000],
  ["M9", 276.000, 326.000],
  ["M9", 284.000, 314.000],
  ["M9", 284.000, 320.000],
  ["M9", 284.000, 326.000],
  ["M9", 316.000, 314.000],
  ["M9", 316.000, 320.000],
  ["M9", 316.000, 326.000],
  ["M9", 324.000, 314.000],
  ["M9", 324.000, 320.000],
  ["M9", 324.000, 326.000],
  ["M9", 356.000, 314.000],
  ["M9", 356.000, 320.000],
  ["M9", 356.000, 326.000],
  ["M9", 364.000, 314.000],
  ["M9", 364.000, 320.000],
  ["M9", 364.000, 326.000],
]
