# Bump feed points, written by flow/bump_sources.tcl from the power grid
# One bump per rail in each of 4 x 2 squares, fed over the M9 straps under a 16.0 um pad

[power]
sources.VDD = [
  ["M9", 12.080, 23.970],
  ["M9", 12.080, 27.970],
  ["M9", 12.080, 31.970],
  ["M9", 12.080, 35.970],
  ["M9", 4.080, 23.970],
  ["M9", 4.080, 27.970],
  ["M9", 4.080, 31.970],
  ["M9", 4.080, 35.970],
  ["M9", 12.080, 83.910],
  ["M9", 12.080, 87.910],
  ["M9", 12.080, 91.910],
  ["M9", 12.080, 95.910],
  ["M9", 4.080, 83.910],
  ["M9", 4.080, 87.910],
  ["M9", 4.080, 91.910],
  ["M9", 4.080, 95.910],
  ["M9", 60.080, 23.970],
  ["M9", 60.080, 27.970],
  ["M9", 60.080, 31.970],
  ["M9", 60.080, 35.970],
  ["M9", 52.080, 23.970],
  ["M9", 52.080, 27.970],
  ["M9", 52.080, 31.970],
  ["M9", 52.080, 35.970],
  ["M9", 60.080, 83.910],
  ["M9", 60.080, 87.910],
  ["M9", 60.080, 91.910],
  ["M9", 60.080, 95.910],
  ["M9", 52.080, 83.910],
  ["M9", 52.080, 87.910],
  ["M9", 52.080, 91.910],
  ["M9", 52.080, 95.910],
  ["M9", 100.080, 23.970],
  ["M9", 100.080, 27.970],
  ["M9", 100.080, 31.970],
  ["M9", 100.080, 35.970],
  ["M9", 92.080, 23.970],
  ["M9", 92.080, 27.970],
  ["M9", 92.080, 31.970],
  ["M9", 92.080, 35.970],
  ["M9", 100.080, 83.910],
  ["M9", 100.080, 87.910],
  ["M9", 100.080, 91.910],
  ["M9", 100.080, 95.910],
  ["M9", 92.080, 83.910],
  ["M9", 92.080, 87.910],
  ["M9", 92.080, 91.910],
  ["M9", 92.080, 95.910],
  ["M9", 148.080, 23.970],
  ["M9", 148.080, 27.970],
  ["M9", 148.080, 31.970],
  ["M9", 148.080, 35.970],
  ["M9", 140.080, 23.970],
  ["M9", 140.080, 27.970],
  ["M9", 140.080, 31.970],
  ["M9", 140.080, 35.970],
  ["M9", 148.080, 83.910],
  ["M9", 148.080, 87.910],
  ["M9", 148.080, 91.910],
  ["M9", 148.080, 95.910],
  ["M9", 140.080, 83.910],
  ["M9", 140.080, 87.910],
  ["M9", 140.080, 91.910],
  ["M9", 140.080, 95.910]
]
sources.VSS = [
  ["M9", 42.080, 23.970],
  ["M9", 42.080, 27.970],
  ["M9", 42.080, 31.970],
  ["M9", 42.080, 35.970],
  ["M9", 34.080, 23.970],
  ["M9", 34.080, 27.970],
  ["M9", 34.080, 31.970],
  ["M9", 34.080, 35.970],
  ["M9", 42.080, 83.910],
  ["M9", 42.080, 87.910],
  ["M9", 42.080, 91.910],
  ["M9", 42.080, 95.910],
  ["M9", 34.080, 83.910],
  ["M9", 34.080, 87.910],
  ["M9", 34.080, 91.910],
  ["M9", 34.080, 95.910],
  ["M9", 82.080, 23.970],
  ["M9", 82.080, 27.970],
  ["M9", 82.080, 31.970],
  ["M9", 82.080, 35.970],
  ["M9", 74.080, 23.970],
  ["M9", 74.080, 27.970],
  ["M9", 74.080, 31.970],
  ["M9", 74.080, 35.970],
  ["M9", 82.080, 83.910],
  ["M9", 82.080, 87.910],
  ["M9", 82.080, 91.910],
  ["M9", 82.080, 95.910],
  ["M9", 74.080, 83.910],
  ["M9", 74.080, 87.910],
  ["M9", 74.080, 91.910],
  ["M9", 74.080, 95.910],
  ["M9", 130.080, 23.970],
  ["M9", 130.080, 27.970],
  ["M9", 130.080, 31.970],
  ["M9", 130.080, 35.970],
  ["M9", 122.080, 23.970],
  ["M9", 122.080, 27.970],
  ["M9", 122.080, 31.970],
  ["M9", 122.080, 35.970],
  ["M9", 130.080, 83.910],
  ["M9", 130.080, 87.910],
  ["M9", 130.080, 91.910],
  ["M9", 130.080, 95.910],
  ["M9", 122.080, 83.910],
  ["M9", 122.080, 87.910],
  ["M9", 122.080, 91.910],
  ["M9", 122.080, 95.910],
  ["M9", 170.080, 23.970],
  ["M9", 170.080, 27.970],
  ["M9", 170.080, 31.970],
  ["M9", 170.080, 35.970],
  ["M9", 162.080, 23.970],
  ["M9", 162.080, 27.970],
  ["M9", 162.080, 31.970],
  ["M9", 162.080, 35.970],
  ["M9", 170.080, 83.910],
  ["M9", 170.080, 87.910],
  ["M9", 170.080, 91.910],
  ["M9", 170.080, 95.910],
  ["M9", 162.080, 83.910],
  ["M9", 162.080, 87.910],
  ["M9", 162.080, 91.910],
  ["M9", 162.080, 95.910]
]
