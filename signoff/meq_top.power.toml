# Static IR feed points of the top, written by flow/meq_top/bumps.tcl
# ('make top-bumps') from the M9 straps of 2_floorplan.odb.
[power]
# each SRAM's own power
macro_mw.fakeram_256x64 = 3.0
# VDD: 48 bumps, 352 feed points
sources.VDD = [
  ["M9", 14.960, 11.530],
  ["M9", 14.960, 15.530],
  ["M9", 14.960, 19.530],
  ["M9", 14.960, 23.530],
  ["M9", 66.800, 11.530],
  ["M9", 66.800, 15.530],
  ["M9", 66.800, 19.530],
  ["M9", 66.800, 23.530],
  ["M9", 58.160, 11.530],
  ["M9", 58.160, 15.530],
  ["M9", 58.160, 19.530],
  ["M9", 58.160, 23.530],
  ["M9", 118.640, 11.530],
  ["M9", 118.640, 15.530],
  ["M9", 118.640, 19.530],
  ["M9", 118.640, 23.530],
  ["M9", 110.000, 11.530],
  ["M9", 110.000, 15.530],
  ["M9", 110.000, 19.530],
  ["M9", 110.000, 23.530],
  ["M9", 170.480, 11.530],
  ["M9", 170.480, 15.530],
  ["M9", 170.480, 19.530],
  ["M9", 170.480, 23.530],
  ["M9", 161.840, 11.530],
  ["M9", 161.840, 15.530],
  ["M9", 161.840, 19.530],
  ["M9", 161.840, 23.530],
  ["M9", 222.320, 11.530],
  ["M9", 222.320, 15.530],
  ["M9", 222.320, 19.530],
  ["M9", 222.320, 23.530],
  ["M9", 213.680, 11.530],
  ["M9", 213.680, 15.530],
  ["M9", 213.680, 19.530],
  ["M9", 213.680, 23.530],
  ["M9", 265.520, 11.530],
  ["M9", 265.520, 15.530],
  ["M9", 265.520, 19.530],
  ["M9", 265.520, 23.530],
  ["M9", 317.360, 11.530],
  ["M9", 317.360, 15.530],
  ["M9", 317.360, 19.530],
  ["M9", 317.360, 23.530],
  ["M9", 308.720, 11.530],
  ["M9", 308.720, 15.530],
  ["M9", 308.720, 19.530],
  ["M9", 308.720, 23.530],
  ["M9", 369.200, 11.530],
  ["M9", 369.200, 15.530],
  ["M9", 369.200, 19.530],
  ["M9", 369.200, 23.530],
  ["M9", 360.560, 11.530],
  ["M9", 360.560, 15.530],
  ["M9", 360.560, 19.530],
  ["M9", 360.560, 23.530],
  ["M9", 421.040, 11.530],
  ["M9", 421.040, 15.530],
  ["M9", 421.040, 19.530],
  ["M9", 421.040, 23.530],
  ["M9", 412.400, 11.530],
  ["M9", 412.400, 15.530],
  ["M9", 412.400, 19.530],
  ["M9", 412.400, 23.530],
  ["M9", 472.880, 11.530],
  ["M9", 472.880, 15.530],
  ["M9", 472.880, 19.530],
  ["M9", 472.880, 23.530],
  ["M9", 464.240, 11.530],
  ["M9", 464.240, 15.530],
  ["M9", 464.240, 19.530],
  ["M9", 464.240, 23.530],
  ["M9", 516.080, 11.530],
  ["M9", 516.080, 15.530],
  ["M9", 516.080, 19.530],
  ["M9", 516.080, 23.530],
  ["M9", 507.440, 11.530],
  ["M9", 507.440, 15.530],
  ["M9", 507.440, 19.530],
  ["M9", 507.440, 23.530],
  ["M9", 567.920, 11.530],
  ["M9", 567.920, 15.530],
  ["M9", 567.920, 19.530],
  ["M9", 567.920, 23.530],
  ["M9", 559.280, 11.530],
  ["M9", 559.280, 15.530],
  ["M9", 559.280, 19.530],
  ["M9", 559.280, 23.530],
  ["M9", 14.960, 61.530],
  ["M9", 14.960, 65.530],
  ["M9", 14.960, 69.530],
  ["M9", 14.960, 73.530],
  ["M9", 66.800, 61.530],
  ["M9", 66.800, 65.530],
  ["M9", 66.800, 69.530],
  ["M9", 66.800, 73.530],
  ["M9", 58.160, 61.530],
  ["M9", 58.160, 65.530],
  ["M9", 58.160, 69.530],
  ["M9", 58.160, 73.530],
  ["M9", 118.640, 61.530],
  ["M9", 118.640, 65.530],
  ["M9", 118.640, 69.530],
  ["M9", 118.640, 73.530],
  ["M9", 110.000, 61.530],
  ["M9", 110.000, 65.530],
  ["M9", 110.000, 69.530],
  ["M9", 110.000, 73.530],
  ["M9", 170.480, 61.530],
  ["M9", 170.480, 65.530],
  ["M9", 170.480, 69.530],
  ["M9", 170.480, 73.530],
  ["M9", 161.840, 61.530],
  ["M9", 161.840, 65.530],
  ["M9", 161.840, 69.530],
  ["M9", 161.840, 73.530],
  ["M9", 222.320, 61.530],
  ["M9", 222.320, 65.530],
  ["M9", 222.320, 69.530],
  ["M9", 222.320, 73.530],
  ["M9", 213.680, 61.530],
  ["M9", 213.680, 65.530],
  ["M9", 213.680, 69.530],
  ["M9", 213.680, 73.530],
  ["M9", 265.520, 61.530],
  ["M9", 265.520, 65.530],
  ["M9", 265.520, 69.530],
  ["M9", 265.520, 73.530],
  ["M9", 317.360, 61.530],
  ["M9", 317.360, 65.530],
  ["M9", 317.360, 69.530],
  ["M9", 317.360, 73.530],
  ["M9", 308.720, 61.530],
  ["M9", 308.720, 65.530],
  ["M9", 308.720, 69.530],
  ["M9", 308.720, 73.530],
  ["M9", 369.200, 61.530],
  ["M9", 369.200, 65.530],
  ["M9", 369.200, 69.530],
  ["M9", 369.200, 73.530],
  ["M9", 360.560, 61.530],
  ["M9", 360.560, 65.530],
  ["M9", 360.560, 69.530],
  ["M9", 360.560, 73.530],
  ["M9", 421.040, 61.530],
  ["M9", 421.040, 65.530],
  ["M9", 421.040, 69.530],
  ["M9", 421.040, 73.530],
  ["M9", 412.400, 61.530],
  ["M9", 412.400, 65.530],
  ["M9", 412.400, 69.530],
  ["M9", 412.400, 73.530],
  ["M9", 472.880, 61.530],
  ["M9", 472.880, 65.530],
  ["M9", 472.880, 69.530],
  ["M9", 472.880, 73.530],
  ["M9", 464.240, 61.530],
  ["M9", 464.240, 65.530],
  ["M9", 464.240, 69.530],
  ["M9", 464.240, 73.530],
  ["M9", 516.080, 61.530],
  ["M9", 516.080, 65.530],
  ["M9", 516.080, 69.530],
  ["M9", 516.080, 73.530],
  ["M9", 507.440, 61.530],
  ["M9", 507.440, 65.530],
  ["M9", 507.440, 69.530],
  ["M9", 507.440, 73.530],
  ["M9", 567.920, 61.530],
  ["M9", 567.920, 65.530],
  ["M9", 567.920, 69.530],
  ["M9", 567.920, 73.530],
  ["M9", 559.280, 61.530],
  ["M9", 559.280, 65.530],
  ["M9", 559.280, 69.530],
  ["M9", 559.280, 73.530],
  ["M9", 14.960, 111.530],
  ["M9", 14.960, 115.530],
  ["M9", 14.960, 119.530],
  ["M9", 14.960, 123.530],
  ["M9", 66.800, 111.530],
  ["M9", 66.800, 115.530],
  ["M9", 66.800, 119.530],
  ["M9", 66.800, 123.530],
  ["M9", 58.160, 111.530],
  ["M9", 58.160, 115.530],
  ["M9", 58.160, 119.530],
  ["M9", 58.160, 123.530],
  ["M9", 118.640, 111.530],
  ["M9", 118.640, 115.530],
  ["M9", 118.640, 119.530],
  ["M9", 118.640, 123.530],
  ["M9", 110.000, 111.530],
  ["M9", 110.000, 115.530],
  ["M9", 110.000, 119.530],
  ["M9", 110.000, 123.530],
  ["M9", 170.480, 111.530],
  ["M9", 170.480, 115.530],
  ["M9", 170.480, 119.530],
  ["M9", 170.480, 123.530],
  ["M9", 161.840, 111.530],
  ["M9", 161.840, 115.530],
  ["M9", 161.840, 119.530],
  ["M9", 161.840, 123.530],
  ["M9", 222.320, 111.530],
  ["M9", 222.320, 115.530],
  ["M9", 222.320, 119.530],
  ["M9", 222.320, 123.530],
  ["M9", 213.680, 111.530],
  ["M9", 213.680, 115.530],
  ["M9", 213.680, 119.530],
  ["M9", 213.680, 123.530],
  ["M9", 265.520, 111.530],
  ["M9", 265.520, 115.530],
  ["M9", 265.520, 119.530],
  ["M9", 265.520, 123.530],
  ["M9", 317.360, 111.530],
  ["M9", 317.360, 115.530],
  ["M9", 317.360, 119.530],
  ["M9", 317.360, 123.530],
  ["M9", 308.720, 111.530],
  ["M9", 308.720, 115.530],
  ["M9", 308.720, 119.530],
  ["M9", 308.720, 123.530],
  ["M9", 369.200, 111.530],
  ["M9", 369.200, 115.530],
  ["M9", 369.200, 119.530],
  ["M9", 369.200, 123.530],
  ["M9", 360.560, 111.530],
  ["M9", 360.560, 115.530],
  ["M9", 360.560, 119.530],
  ["M9", 360.560, 123.530],
  ["M9", 421.040, 111.530],
  ["M9", 421.040, 115.530],
  ["M9", 421.040, 119.530],
  ["M9", 421.040, 123.530],
  ["M9", 412.400, 111.530],
  ["M9", 412.400, 115.530],
  ["M9", 412.400, 119.530],
  ["M9", 412.400, 123.530],
  ["M9", 472.880, 111.530],
  ["M9", 472.880, 115.530],
  ["M9", 472.880, 119.530],
  ["M9", 472.880, 123.530],
  ["M9", 464.240, 111.530],
  ["M9", 464.240, 115.530],
  ["M9", 464.240, 119.530],
  ["M9", 464.240, 123.530],
  ["M9", 516.080, 111.530],
  ["M9", 516.080, 115.530],
  ["M9", 516.080, 119.530],
  ["M9", 516.080, 123.530],
  ["M9", 507.440, 111.530],
  ["M9", 507.440, 115.530],
  ["M9", 507.440, 119.530],
  ["M9", 507.440, 123.530],
  ["M9", 567.920, 111.530],
  ["M9", 567.920, 115.530],
  ["M9", 567.920, 119.530],
  ["M9", 567.920, 123.530],
  ["M9", 559.280, 111.530],
  ["M9", 559.280, 115.530],
  ["M9", 559.280, 119.530],
  ["M9", 559.280, 123.530],
  ["M9", 14.960, 161.530],
  ["M9", 14.960, 165.530],
  ["M9", 14.960, 169.530],
  ["M9", 14.960, 173.530],
  ["M9", 66.800, 161.530],
  ["M9", 66.800, 165.530],
  ["M9", 66.800, 169.530],
  ["M9", 66.800, 173.530],
  ["M9", 58.160, 161.530],
  ["M9", 58.160, 165.530],
  ["M9", 58.160, 169.530],
  ["M9", 58.160, 173.530],
  ["M9", 118.640, 161.530],
  ["M9", 118.640, 165.530],
  ["M9", 118.640, 169.530],
  ["M9", 118.640, 173.530],
  ["M9", 110.000, 161.530],
  ["M9", 110.000, 165.530],
  ["M9", 110.000, 169.530],
  ["M9", 110.000, 173.530],
  ["M9", 170.480, 161.530],
  ["M9", 170.480, 165.530],
  ["M9", 170.480, 169.530],
  ["M9", 170.480, 173.530],
  ["M9", 161.840, 161.530],
  ["M9", 161.840, 165.530],
  ["M9", 161.840, 169.530],
  ["M9", 161.840, 173.530],
  ["M9", 222.320, 161.530],
  ["M9", 222.320, 165.530],
  ["M9", 222.320, 169.530],
  ["M9", 222.320, 173.530],
  ["M9", 213.680, 161.530],
  ["M9", 213.680, 165.530],
  ["M9", 213.680, 169.530],
  ["M9", 213.680, 173.530],
  ["M9", 265.520, 161.530],
  ["M9", 265.520, 165.530],
  ["M9", 265.520, 169.530],
  ["M9", 265.520, 173.530],
  ["M9", 317.360, 161.530],
  ["M9", 317.360, 165.530],
  ["M9", 317.360, 169.530],
  ["M9", 317.360, 173.530],
  ["M9", 308.720, 161.530],
  ["M9", 308.720, 165.530],
  ["M9", 308.720, 169.530],
  ["M9", 308.720, 173.530],
  ["M9", 369.200, 161.530],
  ["M9", 369.200, 165.530],
  ["M9", 369.200, 169.530],
  ["M9", 369.200, 173.530],
  ["M9", 360.560, 161.530],
  ["M9", 360.560, 165.530],
  ["M9", 360.560, 169.530],
  ["M9", 360.560, 173.530],
  ["M9", 421.040, 161.530],
  ["M9", 421.040, 165.530],
  ["M9", 421.040, 169.530],
  ["M9", 421.040, 173.530],
  ["M9", 412.400, 161.530],
  ["M9", 412.400, 165.530],
  ["M9", 412.400, 169.530],
  ["M9", 412.400, 173.530],
  ["M9", 472.880, 161.530],
  ["M9", 472.880, 165.530],
  ["M9", 472.880, 169.530],
  ["M9", 472.880, 173.530],
  ["M9", 464.240, 161.530],
  ["M9", 464.240, 165.530],
  ["M9", 464.240, 169.530],
  ["M9", 464.240, 173.530],
  ["M9", 516.080, 161.530],
  ["M9", 516.080, 165.530],
  ["M9", 516.080, 169.530],
  ["M9", 516.080, 173.530],
  ["M9", 507.440, 161.530],
  ["M9", 507.440, 165.530],
  ["M9", 507.440, 169.530],
  ["M9", 507.440, 173.530],
  ["M9", 567.920, 161.530],
  ["M9", 567.920, 165.530],
  ["M9", 567.920, 169.530],
  ["M9", 567.920, 173.530],
  ["M9", 559.280, 161.530],
  ["M9", 559.280, 165.530],
  ["M9", 559.280, 169.530],
  ["M9", 559.280, 173.530]
]
# VSS: 48 bumps, 352 feed points
sources.VSS = [
  ["M9", 45.200, 36.530],
  ["M9", 45.200, 40.530],
  ["M9", 45.200, 44.530],
  ["M9", 45.200, 48.530],
  ["M9", 36.560, 36.530],
  ["M9", 36.560, 40.530],
  ["M9", 36.560, 44.530],
  ["M9", 36.560, 48.530],
  ["M9", 97.040, 36.530],
  ["M9", 97.040, 40.530],
  ["M9", 97.040, 44.530],
  ["M9", 97.040, 48.530],
  ["M9", 88.400, 36.530],
  ["M9", 88.400, 40.530],
  ["M9", 88.400, 44.530],
  ["M9", 88.400, 48.530],
  ["M9", 140.240, 36.530],
  ["M9", 140.240, 40.530],
  ["M9", 140.240, 44.530],
  ["M9", 140.240, 48.530],
  ["M9", 192.080, 36.530],
  ["M9", 192.080, 40.530],
  ["M9", 192.080, 44.530],
  ["M9", 192.080, 48.530],
  ["M9", 183.440, 36.530],
  ["M9", 183.440, 40.530],
  ["M9", 183.440, 44.530],
  ["M9", 183.440, 48.530],
  ["M9", 243.920, 36.530],
  ["M9", 243.920, 40.530],
  ["M9", 243.920, 44.530],
  ["M9", 243.920, 48.530],
  ["M9", 235.280, 36.530],
  ["M9", 235.280, 40.530],
  ["M9", 235.280, 44.530],
  ["M9", 235.280, 48.530],
  ["M9", 295.760, 36.530],
  ["M9", 295.760, 40.530],
  ["M9", 295.760, 44.530],
  ["M9", 295.760, 48.530],
  ["M9", 287.120, 36.530],
  ["M9", 287.120, 40.530],
  ["M9", 287.120, 44.530],
  ["M9", 287.120, 48.530],
  ["M9", 347.600, 36.530],
  ["M9", 347.600, 40.530],
  ["M9", 347.600, 44.530],
  ["M9", 347.600, 48.530],
  ["M9", 338.960, 36.530],
  ["M9", 338.960, 40.530],
  ["M9", 338.960, 44.530],
  ["M9", 338.960, 48.530],
  ["M9", 390.800, 36.530],
  ["M9", 390.800, 40.530],
  ["M9", 390.800, 44.530],
  ["M9", 390.800, 48.530],
  ["M9", 382.160, 36.530],
  ["M9", 382.160, 40.530],
  ["M9", 382.160, 44.530],
  ["M9", 382.160, 48.530],
  ["M9", 442.640, 36.530],
  ["M9", 442.640, 40.530],
  ["M9", 442.640, 44.530],
  ["M9", 442.640, 48.530],
  ["M9", 434.000, 36.530],
  ["M9", 434.000, 40.530],
  ["M9", 434.000, 44.530],
  ["M9", 434.000, 48.530],
  ["M9", 494.480, 36.530],
  ["M9", 494.480, 40.530],
  ["M9", 494.480, 44.530],
  ["M9", 494.480, 48.530],
  ["M9", 485.840, 36.530],
  ["M9", 485.840, 40.530],
  ["M9", 485.840, 44.530],
  ["M9", 485.840, 48.530],
  ["M9", 546.320, 36.530],
  ["M9", 546.320, 40.530],
  ["M9", 546.320, 44.530],
  ["M9", 546.320, 48.530],
  ["M9", 537.680, 36.530],
  ["M9", 537.680, 40.530],
  ["M9", 537.680, 44.530],
  ["M9", 537.680, 48.530],
  ["M9", 589.520, 36.530],
  ["M9", 589.520, 40.530],
  ["M9", 589.520, 44.530],
  ["M9", 589.520, 48.530],
  ["M9", 45.200, 86.530],
  ["M9", 45.200, 90.530],
  ["M9", 45.200, 94.530],
  ["M9", 45.200, 98.530],
  ["M9", 36.560, 86.530],
  ["M9", 36.560, 90.530],
  ["M9", 36.560, 94.530],
  ["M9", 36.560, 98.530],
  ["M9", 97.040, 86.530],
  ["M9", 97.040, 90.530],
  ["M9", 97.040, 94.530],
  ["M9", 97.040, 98.530],
  ["M9", 88.400, 86.530],
  ["M9", 88.400, 90.530],
  ["M9", 88.400, 94.530],
  ["M9", 88.400, 98.530],
  ["M9", 140.240, 86.530],
  ["M9", 140.240, 90.530],
  ["M9", 140.240, 94.530],
  ["M9", 140.240, 98.530],
  ["M9", 192.080, 86.530],
  ["M9", 192.080, 90.530],
  ["M9", 192.080, 94.530],
  ["M9", 192.080, 98.530],
  ["M9", 183.440, 86.530],
  ["M9", 183.440, 90.530],
  ["M9", 183.440, 94.530],
  ["M9", 183.440, 98.530],
  ["M9", 243.920, 86.530],
  ["M9", 243.920, 90.530],
  ["M9", 243.920, 94.530],
  ["M9", 243.920, 98.530],
  ["M9", 235.280, 86.530],
  ["M9", 235.280, 90.530],
  ["M9", 235.280, 94.530],
  ["M9", 235.280, 98.530],
  ["M9", 295.760, 86.530],
  ["M9", 295.760, 90.530],
  ["M9", 295.760, 94.530],
  ["M9", 295.760, 98.530],
  ["M9", 287.120, 86.530],
  ["M9", 287.120, 90.530],
  ["M9", 287.120, 94.530],
  ["M9", 287.120, 98.530],
  ["M9", 347.600, 86.530],
  ["M9", 347.600, 90.530],
  ["M9", 347.600, 94.530],
  ["M9", 347.600, 98.530],
  ["M9", 338.960, 86.530],
  ["M9", 338.960, 90.530],
  ["M9", 338.960, 94.530],
  ["M9", 338.960, 98.530],
  ["M9", 390.800, 86.530],
  ["M9", 390.800, 90.530],
  ["M9", 390.800, 94.530],
  ["M9", 390.800, 98.530],
  ["M9", 382.160, 86.530],
  ["M9", 382.160, 90.530],
  ["M9", 382.160, 94.530],
  ["M9", 382.160, 98.530],
  ["M9", 442.640, 86.530],
  ["M9", 442.640, 90.530],
  ["M9", 442.640, 94.530],
  ["M9", 442.640, 98.530],
  ["M9", 434.000, 86.530],
  ["M9", 434.000, 90.530],
  ["M9", 434.000, 94.530],
  ["M9", 434.000, 98.530],
  ["M9", 494.480, 86.530],
  ["M9", 494.480, 90.530],
  ["M9", 494.480, 94.530],
  ["M9", 494.480, 98.530],
  ["M9", 485.840, 86.530],
  ["M9", 485.840, 90.530],
  ["M9", 485.840, 94.530],
  ["M9", 485.840, 98.530],
  ["M9", 546.320, 86.530],
  ["M9", 546.320, 90.530],
  ["M9", 546.320, 94.530],
  ["M9", 546.320, 98.530],
  ["M9", 537.680, 86.530],
  ["M9", 537.680, 90.530],
  ["M9", 537.680, 94.530],
  ["M9", 537.680, 98.530],
  ["M9", 589.520, 86.530],
  ["M9", 589.520, 90.530],
  ["M9", 589.520, 94.530],
  ["M9", 589.520, 98.530],
  ["M9", 45.200, 136.530],
  ["M9", 45.200, 140.530],
  ["M9", 45.200, 144.530],
  ["M9", 45.200, 148.530],
  ["M9", 36.560, 136.530],
  ["M9", 36.560, 140.530],
  ["M9", 36.560, 144.530],
  ["M9", 36.560, 148.530],
  ["M9", 97.040, 136.530],
  ["M9", 97.040, 140.530],
  ["M9", 97.040, 144.530],
  ["M9", 97.040, 148.530],
  ["M9", 88.400, 136.530],
  ["M9", 88.400, 140.530],
  ["M9", 88.400, 144.530],
  ["M9", 88.400, 148.530],
  ["M9", 140.240, 136.530],
  ["M9", 140.240, 140.530],
  ["M9", 140.240, 144.530],
  ["M9", 140.240, 148.530],
  ["M9", 192.080, 136.530],
  ["M9", 192.080, 140.530],
  ["M9", 192.080, 144.530],
  ["M9", 192.080, 148.530],
  ["M9", 183.440, 136.530],
  ["M9", 183.440, 140.530],
  ["M9", 183.440, 144.530],
  ["M9", 183.440, 148.530],
  ["M9", 243.920, 136.530],
  ["M9", 243.920, 140.530],
  ["M9", 243.920, 144.530],
  ["M9", 243.920, 148.530],
  ["M9", 235.280, 136.530],
  ["M9", 235.280, 140.530],
  ["M9", 235.280, 144.530],
  ["M9", 235.280, 148.530],
  ["M9", 295.760, 136.530],
  ["M9", 295.760, 140.530],
  ["M9", 295.760, 144.530],
  ["M9", 295.760, 148.530],
  ["M9", 287.120, 136.530],
  ["M9", 287.120, 140.530],
  ["M9", 287.120, 144.530],
  ["M9", 287.120, 148.530],
  ["M9", 347.600, 136.530],
  ["M9", 347.600, 140.530],
  ["M9", 347.600, 144.530],
  ["M9", 347.600, 148.530],
  ["M9", 338.960, 136.530],
  ["M9", 338.960, 140.530],
  ["M9", 338.960, 144.530],
  ["M9", 338.960, 148.530],
  ["M9", 390.800, 136.530],
  ["M9", 390.800, 140.530],
  ["M9", 390.800, 144.530],
  ["M9", 390.800, 148.530],
  ["M9", 382.160, 136.530],
  ["M9", 382.160, 140.530],
  ["M9", 382.160, 144.530],
  ["M9", 382.160, 148.530],
  ["M9", 442.640, 136.530],
  ["M9", 442.640, 140.530],
  ["M9", 442.640, 144.530],
  ["M9", 442.640, 148.530],
  ["M9", 434.000, 136.530],
  ["M9", 434.000, 140.530],
  ["M9", 434.000, 144.530],
  ["M9", 434.000, 148.530],
  ["M9", 494.480, 136.530],
  ["M9", 494.480, 140.530],
  ["M9", 494.480, 144.530],
  ["M9", 494.480, 148.530],
  ["M9", 485.840, 136.530],
  ["M9", 485.840, 140.530],
  ["M9", 485.840, 144.530],
  ["M9", 485.840, 148.530],
  ["M9", 546.320, 136.530],
  ["M9", 546.320, 140.530],
  ["M9", 546.320, 144.530],
  ["M9", 546.320, 148.530],
  ["M9", 537.680, 136.530],
  ["M9", 537.680, 140.530],
  ["M9", 537.680, 144.530],
  ["M9", 537.680, 148.530],
  ["M9", 589.520, 136.530],
  ["M9", 589.520, 140.530],
  ["M9", 589.520, 144.530],
  ["M9", 589.520, 148.530],
  ["M9", 45.200, 186.530],
  ["M9", 45.200, 190.530],
  ["M9", 45.200, 194.530],
  ["M9", 45.200, 198.530],
  ["M9", 36.560, 186.530],
  ["M9", 36.560, 190.530],
  ["M9", 36.560, 194.530],
  ["M9", 36.560, 198.530],
  ["M9", 97.040, 186.530],
  ["M9", 97.040, 190.530],
  ["M9", 97.040, 194.530],
  ["M9", 97.040, 198.530],
  ["M9", 88.400, 186.530],
  ["M9", 88.400, 190.530],
  ["M9", 88.400, 194.530],
  ["M9", 88.400, 198.530],
  ["M9", 140.240, 186.530],
  ["M9", 140.240, 190.530],
  ["M9", 140.240, 194.530],
  ["M9", 140.240, 198.530],
  ["M9", 192.080, 186.530],
  ["M9", 192.080, 190.530],
  ["M9", 192.080, 194.530],
  ["M9", 192.080, 198.530],
  ["M9", 183.440, 186.530],
  ["M9", 183.440, 190.530],
  ["M9", 183.440, 194.530],
  ["M9", 183.440, 198.530],
  ["M9", 243.920, 186.530],
  ["M9", 243.920, 190.530],
  ["M9", 243.920, 194.530],
  ["M9", 243.920, 198.530],
  ["M9", 235.280, 186.530],
  ["M9", 235.280, 190.530],
  ["M9", 235.280, 194.530],
  ["M9", 235.280, 198.530],
  ["M9", 295.760, 186.530],
  ["M9", 295.760, 190.530],
  ["M9", 295.760, 194.530],
  ["M9", 295.760, 198.530],
  ["M9", 287.120, 186.530],
  ["M9", 287.120, 190.530],
  ["M9", 287.120, 194.530],
  ["M9", 287.120, 198.530],
  ["M9", 347.600, 186.530],
  ["M9", 347.600, 190.530],
  ["M9", 347.600, 194.530],
  ["M9", 347.600, 198.530],
  ["M9", 338.960, 186.530],
  ["M9", 338.960, 190.530],
  ["M9", 338.960, 194.530],
  ["M9", 338.960, 198.530],
  ["M9", 390.800, 186.530],
  ["M9", 390.800, 190.530],
  ["M9", 390.800, 194.530],
  ["M9", 390.800, 198.530],
  ["M9", 382.160, 186.530],
  ["M9", 382.160, 190.530],
  ["M9", 382.160, 194.530],
  ["M9", 382.160, 198.530],
  ["M9", 442.640, 186.530],
  ["M9", 442.640, 190.530],
  ["M9", 442.640, 194.530],
  ["M9", 442.640, 198.530],
  ["M9", 434.000, 186.530],
  ["M9", 434.000, 190.530],
  ["M9", 434.000, 194.530],
  ["M9", 434.000, 198.530],
  ["M9", 494.480, 186.530],
  ["M9", 494.480, 190.530],
  ["M9", 494.480, 194.530],
  ["M9", 494.480, 198.530],
  ["M9", 485.840, 186.530],
  ["M9", 485.840, 190.530],
  ["M9", 485.840, 194.530],
  ["M9", 485.840, 198.530],
  ["M9", 546.320, 186.530],
  ["M9", 546.320, 190.530],
  ["M9", 546.320, 194.530],
  ["M9", 546.320, 198.530],
  ["M9", 537.680, 186.530],
  ["M9", 537.680, 190.530],
  ["M9", 537.680, 194.530],
  ["M9", 537.680, 198.530],
  ["M9", 589.520, 186.530],
  ["M9", 589.520, 190.530],
  ["M9", 589.520, 194.530],
  ["M9", 589.520, 198.530]
]
