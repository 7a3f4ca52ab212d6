# Static IR feed points of the top, written by flow/meq_top/bumps.tcl
# ('make top-bumps') from the M9 straps of 3_place.odb.
[power]
# each SRAM's own power
macro_mw.fakeram_256x64 = 3.0
# VDD: 48 bumps, 352 feed points
sources.VDD = [
  ["M9", 14.960, 6.130],
  ["M9", 14.960, 10.130],
  ["M9", 14.960, 14.130],
  ["M9", 14.960, 18.130],
  ["M9", 66.800, 6.130],
  ["M9", 66.800, 10.130],
  ["M9", 66.800, 14.130],
  ["M9", 66.800, 18.130],
  ["M9", 58.160, 6.130],
  ["M9", 58.160, 10.130],
  ["M9", 58.160, 14.130],
  ["M9", 58.160, 18.130],
  ["M9", 118.640, 6.130],
  ["M9", 118.640, 10.130],
  ["M9", 118.640, 14.130],
  ["M9", 118.640, 18.130],
  ["M9", 110.000, 6.130],
  ["M9", 110.000, 10.130],
  ["M9", 110.000, 14.130],
  ["M9", 110.000, 18.130],
  ["M9", 170.480, 6.130],
  ["M9", 170.480, 10.130],
  ["M9", 170.480, 14.130],
  ["M9", 170.480, 18.130],
  ["M9", 161.840, 6.130],
  ["M9", 161.840, 10.130],
  ["M9", 161.840, 14.130],
  ["M9", 161.840, 18.130],
  ["M9", 222.320, 6.130],
  ["M9", 222.320, 10.130],
  ["M9", 222.320, 14.130],
  ["M9", 222.320, 18.130],
  ["M9", 213.680, 6.130],
  ["M9", 213.680, 10.130],
  ["M9", 213.680, 14.130],
  ["M9", 213.680, 18.130],
  ["M9", 265.520, 6.130],
  ["M9", 265.520, 10.130],
  ["M9", 265.520, 14.130],
  ["M9", 265.520, 18.130],
  ["M9", 317.360, 6.130],
  ["M9", 317.360, 10.130],
  ["M9", 317.360, 14.130],
  ["M9", 317.360, 18.130],
  ["M9", 308.720, 6.130],
  ["M9", 308.720, 10.130],
  ["M9", 308.720, 14.130],
  ["M9", 308.720, 18.130],
  ["M9", 369.200, 6.130],
  ["M9", 369.200, 10.130],
  ["M9", 369.200, 14.130],
  ["M9", 369.200, 18.130],
  ["M9", 360.560, 6.130],
  ["M9", 360.560, 10.130],
  ["M9", 360.560, 14.130],
  ["M9", 360.560, 18.130],
  ["M9", 421.040, 6.130],
  ["M9", 421.040, 10.130],
  ["M9", 421.040, 14.130],
  ["M9", 421.040, 18.130],
  ["M9", 412.400, 6.130],
  ["M9", 412.400, 10.130],
  ["M9", 412.400, 14.130],
  ["M9", 412.400, 18.130],
  ["M9", 472.880, 6.130],
  ["M9", 472.880, 10.130],
  ["M9", 472.880, 14.130],
  ["M9", 472.880, 18.130],
  ["M9", 464.240, 6.130],
  ["M9", 464.240, 10.130],
  ["M9", 464.240, 14.130],
  ["M9", 464.240, 18.130],
  ["M9", 516.080, 6.130],
  ["M9", 516.080, 10.130],
  ["M9", 516.080, 14.130],
  ["M9", 516.080, 18.130],
  ["M9", 507.440, 6.130],
  ["M9", 507.440, 10.130],
  ["M9", 507.440, 14.130],
  ["M9", 507.440, 18.130],
  ["M9", 567.920, 6.130],
  ["M9", 567.920, 10.130],
  ["M9", 567.920, 14.130],
  ["M9", 567.920, 18.130],
  ["M9", 559.280, 6.130],
  ["M9", 559.280, 10.130],
  ["M9", 559.280, 14.130],
  ["M9", 559.280, 18.130],
  ["M9", 14.960, 56.130],
  ["M9", 14.960, 60.130],
  ["M9", 14.960, 64.130],
  ["M9", 14.960, 68.130],
  ["M9", 66.800, 56.130],
  ["M9", 66.800, 60.130],
  ["M9", 66.800, 64.130],
  ["M9", 66.800, 68.130],
  ["M9", 58.160, 56.130],
  ["M9", 58.160, 60.130],
  ["M9", 58.160, 64.130],
  ["M9", 58.160, 68.130],
  ["M9", 118.640, 56.130],
  ["M9", 118.640, 60.130],
  ["M9", 118.640, 64.130],
  ["M9", 118.640, 68.130],
  ["M9", 110.000, 56.130],
  ["M9", 110.000, 60.130],
  ["M9", 110.000, 64.130],
  ["M9", 110.000, 68.130],
  ["M9", 170.480, 56.130],
  ["M9", 170.480, 60.130],
  ["M9", 170.480, 64.130],
  ["M9", 170.480, 68.130],
  ["M9", 161.840, 56.130],
  ["M9", 161.840, 60.130],
  ["M9", 161.840, 64.130],
  ["M9", 161.840, 68.130],
  ["M9", 222.320, 56.130],
  ["M9", 222.320, 60.130],
  ["M9", 222.320, 64.130],
  ["M9", 222.320, 68.130],
  ["M9", 213.680, 56.130],
  ["M9", 213.680, 60.130],
  ["M9", 213.680, 64.130],
  ["M9", 213.680, 68.130],
  ["M9", 265.520, 56.130],
  ["M9", 265.520, 60.130],
  ["M9", 265.520, 64.130],
  ["M9", 265.520, 68.130],
  ["M9", 317.360, 56.130],
  ["M9", 317.360, 60.130],
  ["M9", 317.360, 64.130],
  ["M9", 317.360, 68.130],
  ["M9", 308.720, 56.130],
  ["M9", 308.720, 60.130],
  ["M9", 308.720, 64.130],
  ["M9", 308.720, 68.130],
  ["M9", 369.200, 56.130],
  ["M9", 369.200, 60.130],
  ["M9", 369.200, 64.130],
  ["M9", 369.200, 68.130],
  ["M9", 360.560, 56.130],
  ["M9", 360.560, 60.130],
  ["M9", 360.560, 64.130],
  ["M9", 360.560, 68.130],
  ["M9", 421.040, 56.130],
  ["M9", 421.040, 60.130],
  ["M9", 421.040, 64.130],
  ["M9", 421.040, 68.130],
  ["M9", 412.400, 56.130],
  ["M9", 412.400, 60.130],
  ["M9", 412.400, 64.130],
  ["M9", 412.400, 68.130],
  ["M9", 472.880, 56.130],
  ["M9", 472.880, 60.130],
  ["M9", 472.880, 64.130],
  ["M9", 472.880, 68.130],
  ["M9", 464.240, 56.130],
  ["M9", 464.240, 60.130],
  ["M9", 464.240, 64.130],
  ["M9", 464.240, 68.130],
  ["M9", 516.080, 56.130],
  ["M9", 516.080, 60.130],
  ["M9", 516.080, 64.130],
  ["M9", 516.080, 68.130],
  ["M9", 507.440, 56.130],
  ["M9", 507.440, 60.130],
  ["M9", 507.440, 64.130],
  ["M9", 507.440, 68.130],
  ["M9", 567.920, 56.130],
  ["M9", 567.920, 60.130],
  ["M9", 567.920, 64.130],
  ["M9", 567.920, 68.130],
  ["M9", 559.280, 56.130],
  ["M9", 559.280, 60.130],
  ["M9", 559.280, 64.130],
  ["M9", 559.280, 68.130],
  ["M9", 14.960, 106.130],
  ["M9", 14.960, 110.130],
  ["M9", 14.960, 114.130],
  ["M9", 14.960, 118.130],
  ["M9", 66.800, 106.130],
  ["M9", 66.800, 110.130],
  ["M9", 66.800, 114.130],
  ["M9", 66.800, 118.130],
  ["M9", 58.160, 106.130],
  ["M9", 58.160, 110.130],
  ["M9", 58.160, 114.130],
  ["M9", 58.160, 118.130],
  ["M9", 118.640, 106.130],
  ["M9", 118.640, 110.130],
  ["M9", 118.640, 114.130],
  ["M9", 118.640, 118.130],
  ["M9", 110.000, 106.130],
  ["M9", 110.000, 110.130],
  ["M9", 110.000, 114.130],
  ["M9", 110.000, 118.130],
  ["M9", 170.480, 106.130],
  ["M9", 170.480, 110.130],
  ["M9", 170.480, 114.130],
  ["M9", 170.480, 118.130],
  ["M9", 161.840, 106.130],
  ["M9", 161.840, 110.130],
  ["M9", 161.840, 114.130],
  ["M9", 161.840, 118.130],
  ["M9", 222.320, 106.130],
  ["M9", 222.320, 110.130],
  ["M9", 222.320, 114.130],
  ["M9", 222.320, 118.130],
  ["M9", 213.680, 106.130],
  ["M9", 213.680, 110.130],
  ["M9", 213.680, 114.130],
  ["M9", 213.680, 118.130],
  ["M9", 265.520, 106.130],
  ["M9", 265.520, 110.130],
  ["M9", 265.520, 114.130],
  ["M9", 265.520, 118.130],
  ["M9", 317.360, 106.130],
  ["M9", 317.360, 110.130],
  ["M9", 317.360, 114.130],
  ["M9", 317.360, 118.130],
  ["M9", 308.720, 106.130],
  ["M9", 308.720, 110.130],
  ["M9", 308.720, 114.130],
  ["M9", 308.720, 118.130],
  ["M9", 369.200, 106.130],
  ["M9", 369.200, 110.130],
  ["M9", 369.200, 114.130],
  ["M9", 369.200, 118.130],
  ["M9", 360.560, 106.130],
  ["M9", 360.560, 110.130],
  ["M9", 360.560, 114.130],
  ["M9", 360.560, 118.130],
  ["M9", 421.040, 106.130],
  ["M9", 421.040, 110.130],
  ["M9", 421.040, 114.130],
  ["M9", 421.040, 118.130],
  ["M9", 412.400, 106.130],
  ["M9", 412.400, 110.130],
  ["M9", 412.400, 114.130],
  ["M9", 412.400, 118.130],
  ["M9", 472.880, 106.130],
  ["M9", 472.880, 110.130],
  ["M9", 472.880, 114.130],
  ["M9", 472.880, 118.130],
  ["M9", 464.240, 106.130],
  ["M9", 464.240, 110.130],
  ["M9", 464.240, 114.130],
  ["M9", 464.240, 118.130],
  ["M9", 516.080, 106.130],
  ["M9", 516.080, 110.130],
  ["M9", 516.080, 114.130],
  ["M9", 516.080, 118.130],
  ["M9", 507.440, 106.130],
  ["M9", 507.440, 110.130],
  ["M9", 507.440, 114.130],
  ["M9", 507.440, 118.130],
  ["M9", 567.920, 106.130],
  ["M9", 567.920, 110.130],
  ["M9", 567.920, 114.130],
  ["M9", 567.920, 118.130],
  ["M9", 559.280, 106.130],
  ["M9", 559.280, 110.130],
  ["M9", 559.280, 114.130],
  ["M9", 559.280, 118.130],
  ["M9", 14.960, 156.130],
  ["M9", 14.960, 160.130],
  ["M9", 14.960, 164.130],
  ["M9", 14.960, 168.130],
  ["M9", 66.800, 156.130],
  ["M9", 66.800, 160.130],
  ["M9", 66.800, 164.130],
  ["M9", 66.800, 168.130],
  ["M9", 58.160, 156.130],
  ["M9", 58.160, 160.130],
  ["M9", 58.160, 164.130],
  ["M9", 58.160, 168.130],
  ["M9", 118.640, 156.130],
  ["M9", 118.640, 160.130],
  ["M9", 118.640, 164.130],
  ["M9", 118.640, 168.130],
  ["M9", 110.000, 156.130],
  ["M9", 110.000, 160.130],
  ["M9", 110.000, 164.130],
  ["M9", 110.000, 168.130],
  ["M9", 170.480, 156.130],
  ["M9", 170.480, 160.130],
  ["M9", 170.480, 164.130],
  ["M9", 170.480, 168.130],
  ["M9", 161.840, 156.130],
  ["M9", 161.840, 160.130],
  ["M9", 161.840, 164.130],
  ["M9", 161.840, 168.130],
  ["M9", 222.320, 156.130],
  ["M9", 222.320, 160.130],
  ["M9", 222.320, 164.130],
  ["M9", 222.320, 168.130],
  ["M9", 213.680, 156.130],
  ["M9", 213.680, 160.130],
  ["M9", 213.680, 164.130],
  ["M9", 213.680, 168.130],
  ["M9", 265.520, 156.130],
  ["M9", 265.520, 160.130],
  ["M9", 265.520, 164.130],
  ["M9", 265.520, 168.130],
  ["M9", 317.360, 156.130],
  ["M9", 317.360, 160.130],
  ["M9", 317.360, 164.130],
  ["M9", 317.360, 168.130],
  ["M9", 308.720, 156.130],
  ["M9", 308.720, 160.130],
  ["M9", 308.720, 164.130],
  ["M9", 308.720, 168.130],
  ["M9", 369.200, 156.130],
  ["M9", 369.200, 160.130],
  ["M9", 369.200, 164.130],
  ["M9", 369.200, 168.130],
  ["M9", 360.560, 156.130],
  ["M9", 360.560, 160.130],
  ["M9", 360.560, 164.130],
  ["M9", 360.560, 168.130],
  ["M9", 421.040, 156.130],
  ["M9", 421.040, 160.130],
  ["M9", 421.040, 164.130],
  ["M9", 421.040, 168.130],
  ["M9", 412.400, 156.130],
  ["M9", 412.400, 160.130],
  ["M9", 412.400, 164.130],
  ["M9", 412.400, 168.130],
  ["M9", 472.880, 156.130],
  ["M9", 472.880, 160.130],
  ["M9", 472.880, 164.130],
  ["M9", 472.880, 168.130],
  ["M9", 464.240, 156.130],
  ["M9", 464.240, 160.130],
  ["M9", 464.240, 164.130],
  ["M9", 464.240, 168.130],
  ["M9", 516.080, 156.130],
  ["M9", 516.080, 160.130],
  ["M9", 516.080, 164.130],
  ["M9", 516.080, 168.130],
  ["M9", 507.440, 156.130],
  ["M9", 507.440, 160.130],
  ["M9", 507.440, 164.130],
  ["M9", 507.440, 168.130],
  ["M9", 567.920, 156.130],
  ["M9", 567.920, 160.130],
  ["M9", 567.920, 164.130],
  ["M9", 567.920, 168.130],
  ["M9", 559.280, 156.130],
  ["M9", 559.280, 160.130],
  ["M9", 559.280, 164.130],
  ["M9", 559.280, 168.130]
]
# VSS: 48 bumps, 352 feed points
sources.VSS = [
  ["M9", 45.200, 31.130],
  ["M9", 45.200, 35.130],
  ["M9", 45.200, 39.130],
  ["M9", 45.200, 43.130],
  ["M9", 36.560, 31.130],
  ["M9", 36.560, 35.130],
  ["M9", 36.560, 39.130],
  ["M9", 36.560, 43.130],
  ["M9", 97.040, 31.130],
  ["M9", 97.040, 35.130],
  ["M9", 97.040, 39.130],
  ["M9", 97.040, 43.130],
  ["M9", 88.400, 31.130],
  ["M9", 88.400, 35.130],
  ["M9", 88.400, 39.130],
  ["M9", 88.400, 43.130],
  ["M9", 140.240, 31.130],
  ["M9", 140.240, 35.130],
  ["M9", 140.240, 39.130],
  ["M9", 140.240, 43.130],
  ["M9", 192.080, 31.130],
  ["M9", 192.080, 35.130],
  ["M9", 192.080, 39.130],
  ["M9", 192.080, 43.130],
  ["M9", 183.440, 31.130],
  ["M9", 183.440, 35.130],
  ["M9", 183.440, 39.130],
  ["M9", 183.440, 43.130],
  ["M9", 243.920, 31.130],
  ["M9", 243.920, 35.130],
  ["M9", 243.920, 39.130],
  ["M9", 243.920, 43.130],
  ["M9", 235.280, 31.130],
  ["M9", 235.280, 35.130],
  ["M9", 235.280, 39.130],
  ["M9", 235.280, 43.130],
  ["M9", 295.760, 31.130],
  ["M9", 295.760, 35.130],
  ["M9", 295.760, 39.130],
  ["M9", 295.760, 43.130],
  ["M9", 287.120, 31.130],
  ["M9", 287.120, 35.130],
  ["M9", 287.120, 39.130],
  ["M9", 287.120, 43.130],
  ["M9", 347.600, 31.130],
  ["M9", 347.600, 35.130],
  ["M9", 347.600, 39.130],
  ["M9", 347.600, 43.130],
  ["M9", 338.960, 31.130],
  ["M9", 338.960, 35.130],
  ["M9", 338.960, 39.130],
  ["M9", 338.960, 43.130],
  ["M9", 390.800, 31.130],
  ["M9", 390.800, 35.130],
  ["M9", 390.800, 39.130],
  ["M9", 390.800, 43.130],
  ["M9", 382.160, 31.130],
  ["M9", 382.160, 35.130],
  ["M9", 382.160, 39.130],
  ["M9", 382.160, 43.130],
  ["M9", 442.640, 31.130],
  ["M9", 442.640, 35.130],
  ["M9", 442.640, 39.130],
  ["M9", 442.640, 43.130],
  ["M9", 434.000, 31.130],
  ["M9", 434.000, 35.130],
  ["M9", 434.000, 39.130],
  ["M9", 434.000, 43.130],
  ["M9", 494.480, 31.130],
  ["M9", 494.480, 35.130],
  ["M9", 494.480, 39.130],
  ["M9", 494.480, 43.130],
  ["M9", 485.840, 31.130],
  ["M9", 485.840, 35.130],
  ["M9", 485.840, 39.130],
  ["M9", 485.840, 43.130],
  ["M9", 546.320, 31.130],
  ["M9", 546.320, 35.130],
  ["M9", 546.320, 39.130],
  ["M9", 546.320, 43.130],
  ["M9", 537.680, 31.130],
  ["M9", 537.680, 35.130],
  ["M9", 537.680, 39.130],
  ["M9", 537.680, 43.130],
  ["M9", 589.520, 31.130],
  ["M9", 589.520, 35.130],
  ["M9", 589.520, 39.130],
  ["M9", 589.520, 43.130],
  ["M9", 45.200, 81.130],
  ["M9", 45.200, 85.130],
  ["M9", 45.200, 89.130],
  ["M9", 45.200, 93.130],
  ["M9", 36.560, 81.130],
  ["M9", 36.560, 85.130],
  ["M9", 36.560, 89.130],
  ["M9", 36.560, 93.130],
  ["M9", 97.040, 81.130],
  ["M9", 97.040, 85.130],
  ["M9", 97.040, 89.130],
  ["M9", 97.040, 93.130],
  ["M9", 88.400, 81.130],
  ["M9", 88.400, 85.130],
  ["M9", 88.400, 89.130],
  ["M9", 88.400, 93.130],
  ["M9", 140.240, 81.130],
  ["M9", 140.240, 85.130],
  ["M9", 140.240, 89.130],
  ["M9", 140.240, 93.130],
  ["M9", 192.080, 81.130],
  ["M9", 192.080, 85.130],
  ["M9", 192.080, 89.130],
  ["M9", 192.080, 93.130],
  ["M9", 183.440, 81.130],
  ["M9", 183.440, 85.130],
  ["M9", 183.440, 89.130],
  ["M9", 183.440, 93.130],
  ["M9", 243.920, 81.130],
  ["M9", 243.920, 85.130],
  ["M9", 243.920, 89.130],
  ["M9", 243.920, 93.130],
  ["M9", 235.280, 81.130],
  ["M9", 235.280, 85.130],
  ["M9", 235.280, 89.130],
  ["M9", 235.280, 93.130],
  ["M9", 295.760, 81.130],
  ["M9", 295.760, 85.130],
  ["M9", 295.760, 89.130],
  ["M9", 295.760, 93.130],
  ["M9", 287.120, 81.130],
  ["M9", 287.120, 85.130],
  ["M9", 287.120, 89.130],
  ["M9", 287.120, 93.130],
  ["M9", 347.600, 81.130],
  ["M9", 347.600, 85.130],
  ["M9", 347.600, 89.130],
  ["M9", 347.600, 93.130],
  ["M9", 338.960, 81.130],
  ["M9", 338.960, 85.130],
  ["M9", 338.960, 89.130],
  ["M9", 338.960, 93.130],
  ["M9", 390.800, 81.130],
  ["M9", 390.800, 85.130],
  ["M9", 390.800, 89.130],
  ["M9", 390.800, 93.130],
  ["M9", 382.160, 81.130],
  ["M9", 382.160, 85.130],
  ["M9", 382.160, 89.130],
  ["M9", 382.160, 93.130],
  ["M9", 442.640, 81.130],
  ["M9", 442.640, 85.130],
  ["M9", 442.640, 89.130],
  ["M9", 442.640, 93.130],
  ["M9", 434.000, 81.130],
  ["M9", 434.000, 85.130],
  ["M9", 434.000, 89.130],
  ["M9", 434.000, 93.130],
  ["M9", 494.480, 81.130],
  ["M9", 494.480, 85.130],
  ["M9", 494.480, 89.130],
  ["M9", 494.480, 93.130],
  ["M9", 485.840, 81.130],
  ["M9", 485.840, 85.130],
  ["M9", 485.840, 89.130],
  ["M9", 485.840, 93.130],
  ["M9", 546.320, 81.130],
  ["M9", 546.320, 85.130],
  ["M9", 546.320, 89.130],
  ["M9", 546.320, 93.130],
  ["M9", 537.680, 81.130],
  ["M9", 537.680, 85.130],
  ["M9", 537.680, 89.130],
  ["M9", 537.680, 93.130],
  ["M9", 589.520, 81.130],
  ["M9", 589.520, 85.130],
  ["M9", 589.520, 89.130],
  ["M9", 589.520, 93.130],
  ["M9", 45.200, 131.130],
  ["M9", 45.200, 135.130],
  ["M9", 45.200, 139.130],
  ["M9", 45.200, 143.130],
  ["M9", 36.560, 131.130],
  ["M9", 36.560, 135.130],
  ["M9", 36.560, 139.130],
  ["M9", 36.560, 143.130],
  ["M9", 97.040, 131.130],
  ["M9", 97.040, 135.130],
  ["M9", 97.040, 139.130],
  ["M9", 97.040, 143.130],
  ["M9", 88.400, 131.130],
  ["M9", 88.400, 135.130],
  ["M9", 88.400, 139.130],
  ["M9", 88.400, 143.130],
  ["M9", 140.240, 131.130],
  ["M9", 140.240, 135.130],
  ["M9", 140.240, 139.130],
  ["M9", 140.240, 143.130],
  ["M9", 192.080, 131.130],
  ["M9", 192.080, 135.130],
  ["M9", 192.080, 139.130],
  ["M9", 192.080, 143.130],
  ["M9", 183.440, 131.130],
  ["M9", 183.440, 135.130],
  ["M9", 183.440, 139.130],
  ["M9", 183.440, 143.130],
  ["M9", 243.920, 131.130],
  ["M9", 243.920, 135.130],
  ["M9", 243.920, 139.130],
  ["M9", 243.920, 143.130],
  ["M9", 235.280, 131.130],
  ["M9", 235.280, 135.130],
  ["M9", 235.280, 139.130],
  ["M9", 235.280, 143.130],
  ["M9", 295.760, 131.130],
  ["M9", 295.760, 135.130],
  ["M9", 295.760, 139.130],
  ["M9", 295.760, 143.130],
  ["M9", 287.120, 131.130],
  ["M9", 287.120, 135.130],
  ["M9", 287.120, 139.130],
  ["M9", 287.120, 143.130],
  ["M9", 347.600, 131.130],
  ["M9", 347.600, 135.130],
  ["M9", 347.600, 139.130],
  ["M9", 347.600, 143.130],
  ["M9", 338.960, 131.130],
  ["M9", 338.960, 135.130],
  ["M9", 338.960, 139.130],
  ["M9", 338.960, 143.130],
  ["M9", 390.800, 131.130],
  ["M9", 390.800, 135.130],
  ["M9", 390.800, 139.130],
  ["M9", 390.800, 143.130],
  ["M9", 382.160, 131.130],
  ["M9", 382.160, 135.130],
  ["M9", 382.160, 139.130],
  ["M9", 382.160, 143.130],
  ["M9", 442.640, 131.130],
  ["M9", 442.640, 135.130],
  ["M9", 442.640, 139.130],
  ["M9", 442.640, 143.130],
  ["M9", 434.000, 131.130],
  ["M9", 434.000, 135.130],
  ["M9", 434.000, 139.130],
  ["M9", 434.000, 143.130],
  ["M9", 494.480, 131.130],
  ["M9", 494.480, 135.130],
  ["M9", 494.480, 139.130],
  ["M9", 494.480, 143.130],
  ["M9", 485.840, 131.130],
  ["M9", 485.840, 135.130],
  ["M9", 485.840, 139.130],
  ["M9", 485.840, 143.130],
  ["M9", 546.320, 131.130],
  ["M9", 546.320, 135.130],
  ["M9", 546.320, 139.130],
  ["M9", 546.320, 143.130],
  ["M9", 537.680, 131.130],
  ["M9", 537.680, 135.130],
  ["M9", 537.680, 139.130],
  ["M9", 537.680, 143.130],
  ["M9", 589.520, 131.130],
  ["M9", 589.520, 135.130],
  ["M9", 589.520, 139.130],
  ["M9", 589.520, 143.130],
  ["M9", 45.200, 181.130],
  ["M9", 45.200, 185.130],
  ["M9", 45.200, 189.130],
  ["M9", 45.200, 193.130],
  ["M9", 36.560, 181.130],
  ["M9", 36.560, 185.130],
  ["M9", 36.560, 189.130],
  ["M9", 36.560, 193.130],
  ["M9", 97.040, 181.130],
  ["M9", 97.040, 185.130],
  ["M9", 97.040, 189.130],
  ["M9", 97.040, 193.130],
  ["M9", 88.400, 181.130],
  ["M9", 88.400, 185.130],
  ["M9", 88.400, 189.130],
  ["M9", 88.400, 193.130],
  ["M9", 140.240, 181.130],
  ["M9", 140.240, 185.130],
  ["M9", 140.240, 189.130],
  ["M9", 140.240, 193.130],
  ["M9", 192.080, 181.130],
  ["M9", 192.080, 185.130],
  ["M9", 192.080, 189.130],
  ["M9", 192.080, 193.130],
  ["M9", 183.440, 181.130],
  ["M9", 183.440, 185.130],
  ["M9", 183.440, 189.130],
  ["M9", 183.440, 193.130],
  ["M9", 243.920, 181.130],
  ["M9", 243.920, 185.130],
  ["M9", 243.920, 189.130],
  ["M9", 243.920, 193.130],
  ["M9", 235.280, 181.130],
  ["M9", 235.280, 185.130],
  ["M9", 235.280, 189.130],
  ["M9", 235.280, 193.130],
  ["M9", 295.760, 181.130],
  ["M9", 295.760, 185.130],
  ["M9", 295.760, 189.130],
  ["M9", 295.760, 193.130],
  ["M9", 287.120, 181.130],
  ["M9", 287.120, 185.130],
  ["M9", 287.120, 189.130],
  ["M9", 287.120, 193.130],
  ["M9", 347.600, 181.130],
  ["M9", 347.600, 185.130],
  ["M9", 347.600, 189.130],
  ["M9", 347.600, 193.130],
  ["M9", 338.960, 181.130],
  ["M9", 338.960, 185.130],
  ["M9", 338.960, 189.130],
  ["M9", 338.960, 193.130],
  ["M9", 390.800, 181.130],
  ["M9", 390.800, 185.130],
  ["M9", 390.800, 189.130],
  ["M9", 390.800, 193.130],
  ["M9", 382.160, 181.130],
  ["M9", 382.160, 185.130],
  ["M9", 382.160, 189.130],
  ["M9", 382.160, 193.130],
  ["M9", 442.640, 181.130],
  ["M9", 442.640, 185.130],
  ["M9", 442.640, 189.130],
  ["M9", 442.640, 193.130],
  ["M9", 434.000, 181.130],
  ["M9", 434.000, 185.130],
  ["M9", 434.000, 189.130],
  ["M9", 434.000, 193.130],
  ["M9", 494.480, 181.130],
  ["M9", 494.480, 185.130],
  ["M9", 494.480, 189.130],
  ["M9", 494.480, 193.130],
  ["M9", 485.840, 181.130],
  ["M9", 485.840, 185.130],
  ["M9", 485.840, 189.130],
  ["M9", 485.840, 193.130],
  ["M9", 546.320, 181.130],
  ["M9", 546.320, 185.130],
  ["M9", 546.320, 189.130],
  ["M9", 546.320, 193.130],
  ["M9", 537.680, 181.130],
  ["M9", 537.680, 185.130],
  ["M9", 537.680, 189.130],
  ["M9", 537.680, 193.130],
  ["M9", 589.520, 181.130],
  ["M9", 589.520, 185.130],
  ["M9", 589.520, 189.130],
  ["M9", 589.520, 193.130]
]
