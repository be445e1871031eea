# Power bumps of d2dcap as feed points on the M9 straps. Written by flow/bumps.py from the floorplan DEF (make floorplan).
# 40 um checkerboard, 20 um pads, none over the PHY.
[power]
sources.VDD = [
  ["M9", 469.660, 33.493],
  ["M9", 469.660, 40.160],
  ["M9", 469.660, 46.827],
  ["M9", 459.660, 33.493],
  ["M9", 459.660, 40.160],
  ["M9", 459.660, 46.827],
  ["M9", 29.660, 73.493],
  ["M9", 29.660, 80.160],
  ["M9", 29.660, 86.827],
  ["M9", 19.660, 73.493],
  ["M9", 19.660, 80.160],
  ["M9", 19.660, 86.827],
  ["M9", 109.660, 73.493],
  ["M9", 109.660, 80.160],
  ["M9", 109.660, 86.827],
  ["M9", 99.660, 73.493],
  ["M9", 99.660, 80.160],
  ["M9", 99.660, 86.827],
  ["M9", 189.660, 73.493],
  ["M9", 189.660, 80.160],
  ["M9", 189.660, 86.827],
  ["M9", 179.660, 73.493],
  ["M9", 179.660, 80.160],
  ["M9", 179.660, 86.827],
  ["M9", 269.660, 73.493],
  ["M9", 269.660, 80.160],
  ["M9", 269.660, 86.827],
  ["M9", 259.660, 73.493],
  ["M9", 259.660, 80.160],
  ["M9", 259.660, 86.827],
  ["M9", 349.660, 73.493],
  ["M9", 349.660, 80.160],
  ["M9", 349.660, 86.827],
  ["M9", 339.660, 73.493],
  ["M9", 339.660, 80.160],
  ["M9", 339.660, 86.827],
  ["M9", 429.660, 73.493],
  ["M9", 429.660, 80.160],
  ["M9", 429.660, 86.827],
  ["M9", 419.660, 73.493],
  ["M9", 419.660, 80.160],
  ["M9", 419.660, 86.827],
  ["M9", 69.660, 113.493],
  ["M9", 69.660, 120.160],
  ["M9", 69.660, 126.827],
  ["M9", 59.660, 113.493],
  ["M9", 59.660, 120.160],
  ["M9", 59.660, 126.827],
  ["M9", 149.660, 113.493],
  ["M9", 149.660, 120.160],
  ["M9", 149.660, 126.827],
  ["M9", 139.660, 113.493],
  ["M9", 139.660, 120.160],
  ["M9", 139.660, 126.827],
  ["M9", 229.660, 113.493],
  ["M9", 229.660, 120.160],
  ["M9", 229.660, 126.827],
  ["M9", 219.660, 113.493],
  ["M9", 219.660, 120.160],
  ["M9", 219.660, 126.827],
  ["M9", 309.660, 113.493],
  ["M9", 309.660, 120.160],
  ["M9", 309.660, 126.827],
  ["M9", 299.660, 113.493],
  ["M9", 299.660, 120.160],
  ["M9", 299.660, 126.827],
  ["M9", 389.660, 113.493],
  ["M9", 389.660, 120.160],
  ["M9", 389.660, 126.827],
  ["M9", 379.660, 113.493],
  ["M9", 379.660, 120.160],
  ["M9", 379.660, 126.827],
  ["M9", 469.660, 113.493],
  ["M9", 469.660, 120.160],
  ["M9", 469.660, 126.827],
  ["M9", 459.660, 113.493],
  ["M9", 459.660, 120.160],
  ["M9", 459.660, 126.827],
  ["M9", 29.660, 153.493],
  ["M9", 29.660, 160.160],
  ["M9", 29.660, 166.827],
  ["M9", 19.660, 153.493],
  ["M9", 19.660, 160.160],
  ["M9", 19.660, 166.827],
  ["M9", 109.660, 153.493],
  ["M9", 109.660, 160.160],
  ["M9", 109.660, 166.827],
  ["M9", 99.660, 153.493],
  ["M9", 99.660, 160.160],
  ["M9", 99.660, 166.827],
  ["M9", 189.660, 153.493],
  ["M9", 189.660, 160.160],
  ["M9", 189.660, 166.827],
  ["M9", 179.660, 153.493],
  ["M9", 179.660, 160.160],
  ["M9", 179.660, 166.827],
  ["M9", 269.660, 153.493],
  ["M9", 269.660, 160.160],
  ["M9", 269.660, 166.827],
  ["M9", 259.660, 153.493],
  ["M9", 259.660, 160.160],
  ["M9", 259.660, 166.827],
  ["M9", 349.660, 153.493],
  ["M9", 349.660, 160.160],
  ["M9", 349.660, 166.827],
  ["M9", 339.660, 153.493],
  ["M9", 339.660, 160.160],
  ["M9", 339.660, 166.827],
  ["M9", 429.660, 153.493],
  ["M9", 429.660, 160.160],
  ["M9", 429.660, 166.827],
  ["M9", 419.660, 153.493],
  ["M9", 419.660, 160.160],
  ["M9", 419.660, 166.827],
  ["M9", 69.660, 193.493],
  ["M9", 69.660, 200.160],
  ["M9", 69.660, 206.827],
  ["M9", 59.660, 193.493],
  ["M9", 59.660, 200.160],
  ["M9", 59.660, 206.827],
  ["M9", 149.660, 193.493],
  ["M9", 149.660, 200.160],
  ["M9", 149.660, 206.827],
  ["M9", 139.660, 193.493],
  ["M9", 139.660, 200.160],
  ["M9", 139.660, 206.827],
  ["M9", 229.660, 193.493],
  ["M9", 229.660, 200.160],
  ["M9", 229.660, 206.827],
  ["M9", 219.660, 193.493],
  ["M9", 219.660, 200.160],
  ["M9", 219.660, 206.827],
  ["M9", 309.660, 193.493],
  ["M9", 309.660, 200.160],
  ["M9", 309.660, 206.827],
  ["M9", 299.660, 193.493],
  ["M9", 299.660, 200.160],
  ["M9", 299.660, 206.827],
  ["M9", 389.660, 193.493],
  ["M9", 389.660, 200.160],
  ["M9", 389.660, 206.827],
  ["M9", 379.660, 193.493],
  ["M9", 379.660, 200.160],
  ["M9", 379.660, 206.827],
  ["M9", 469.660, 193.493],
  ["M9", 469.660, 200.160],
  ["M9", 469.660, 206.827],
  ["M9", 459.660, 193.493],
  ["M9", 459.660, 200.160],
  ["M9", 459.660, 206.827],
]
sources.VSS = [
  ["M9", 24.660, 33.493],
  ["M9", 24.660, 40.160],
  ["M9", 24.660, 46.827],
  ["M9", 64.660, 73.493],
  ["M9", 64.660, 80.160],
  ["M9", 64.660, 86.827],
  ["M9", 144.660, 73.493],
  ["M9", 144.660, 80.160],
  ["M9", 144.660, 86.827],
  ["M9", 224.660, 73.493],
  ["M9", 224.660, 80.160],
  ["M9", 224.660, 86.827],
  ["M9", 304.660, 73.493],
  ["M9", 304.660, 80.160],
  ["M9", 304.660, 86.827],
  ["M9", 384.660, 73.493],
  ["M9", 384.660, 80.160],
  ["M9", 384.660, 86.827],
  ["M9", 464.660, 73.493],
  ["M9", 464.660, 80.160],
  ["M9", 464.660, 86.827],
  ["M9", 24.660, 113.493],
  ["M9", 24.660, 120.160],
  ["M9", 24.660, 126.827],
  ["M9", 104.660, 113.493],
  ["M9", 104.660, 120.160],
  ["M9", 104.660, 126.827],
  ["M9", 184.660, 113.493],
  ["M9", 184.660, 120.160],
  ["M9", 184.660, 126.827],
  ["M9", 264.660, 113.493],
  ["M9", 264.660, 120.160],
  ["M9", 264.660, 126.827],
  ["M9", 344.660, 113.493],
  ["M9", 344.660, 120.160],
  ["M9", 344.660, 126.827],
  ["M9", 424.660, 113.493],
  ["M9", 424.660, 120.160],
  ["M9", 424.660, 126.827],
  ["M9", 64.660, 153.493],
  ["M9", 64.660, 160.160],
  ["M9", 64.660, 166.827],
  ["M9", 144.660, 153.493],
  ["M9", 144.660, 160.160],
  ["M9", 144.660, 166.827],
  ["M9", 224.660, 153.493],
  ["M9", 224.660, 160.160],
  ["M9", 224.660, 166.827],
  ["M9", 304.660, 153.493],
  ["M9", 304.660, 160.160],
  ["M9", 304.660, 166.827],
  ["M9", 384.660, 153.493],
  ["M9", 384.660, 160.160],
  ["M9", 384.660, 166.827],
  ["M9", 464.660, 153.493],
  ["M9", 464.660, 160.160],
  ["M9", 464.660, 166.827],
  ["M9", 24.660, 193.493],
  ["M9", 24.660, 200.160],
  ["M9", 24.660, 206.827],
  ["M9", 104.660, 193.493],
  ["M9", 104.660, 200.160],
  ["M9", 104.660, 206.827],
  ["M9", 184.660, 193.493],
  ["M9", 184.660, 200.160],
  ["M9", 184.660, 206.827],
  ["M9", 264.660, 193.493],
  ["M9", 264.660, 200.160],
  ["M9", 264.660, 206.827],
  ["M9", 344.660, 193.493],
  ["M9", 344.660, 200.160],
  ["M9", 344.660, 206.827],
  ["M9", 424.660, 193.493],
  ["M9", 424.660, 200.160],
  ["M9", 424.660, 206.827],
]
