# Power bumps of d2dcap as feed points on the M9 straps. Written by flow/bumps.py from build/floorplan/3_pdn.def.
# 40 um checkerboard, 20 um pads, none over the PHY.
[power]
sources.VDD = [
  ["M9", 464.160, 33.493],
  ["M9", 464.160, 40.160],
  ["M9", 464.160, 46.827],
  ["M9", 456.160, 33.493],
  ["M9", 456.160, 40.160],
  ["M9", 456.160, 46.827],
  ["M9", 24.160, 73.493],
  ["M9", 24.160, 80.160],
  ["M9", 24.160, 86.827],
  ["M9", 16.160, 73.493],
  ["M9", 16.160, 80.160],
  ["M9", 16.160, 86.827],
  ["M9", 104.160, 73.493],
  ["M9", 104.160, 80.160],
  ["M9", 104.160, 86.827],
  ["M9", 96.160, 73.493],
  ["M9", 96.160, 80.160],
  ["M9", 96.160, 86.827],
  ["M9", 184.160, 73.493],
  ["M9", 184.160, 80.160],
  ["M9", 184.160, 86.827],
  ["M9", 176.160, 73.493],
  ["M9", 176.160, 80.160],
  ["M9", 176.160, 86.827],
  ["M9", 264.160, 73.493],
  ["M9", 264.160, 80.160],
  ["M9", 264.160, 86.827],
  ["M9", 256.160, 73.493],
  ["M9", 256.160, 80.160],
  ["M9", 256.160, 86.827],
  ["M9", 344.160, 73.493],
  ["M9", 344.160, 80.160],
  ["M9", 344.160, 86.827],
  ["M9", 336.160, 73.493],
  ["M9", 336.160, 80.160],
  ["M9", 336.160, 86.827],
  ["M9", 424.160, 73.493],
  ["M9", 424.160, 80.160],
  ["M9", 424.160, 86.827],
  ["M9", 416.160, 73.493],
  ["M9", 416.160, 80.160],
  ["M9", 416.160, 86.827],
  ["M9", 64.160, 113.493],
  ["M9", 64.160, 120.160],
  ["M9", 64.160, 126.827],
  ["M9", 56.160, 113.493],
  ["M9", 56.160, 120.160],
  ["M9", 56.160, 126.827],
  ["M9", 144.160, 113.493],
  ["M9", 144.160, 120.160],
  ["M9", 144.160, 126.827],
  ["M9", 136.160, 113.493],
  ["M9", 136.160, 120.160],
  ["M9", 136.160, 126.827],
  ["M9", 224.160, 113.493],
  ["M9", 224.160, 120.160],
  ["M9", 224.160, 126.827],
  ["M9", 216.160, 113.493],
  ["M9", 216.160, 120.160],
  ["M9", 216.160, 126.827],
  ["M9", 304.160, 113.493],
  ["M9", 304.160, 120.160],
  ["M9", 304.160, 126.827],
  ["M9", 296.160, 113.493],
  ["M9", 296.160, 120.160],
  ["M9", 296.160, 126.827],
  ["M9", 384.160, 113.493],
  ["M9", 384.160, 120.160],
  ["M9", 384.160, 126.827],
  ["M9", 376.160, 113.493],
  ["M9", 376.160, 120.160],
  ["M9", 376.160, 126.827],
  ["M9", 464.160, 113.493],
  ["M9", 464.160, 120.160],
  ["M9", 464.160, 126.827],
  ["M9", 456.160, 113.493],
  ["M9", 456.160, 120.160],
  ["M9", 456.160, 126.827],
  ["M9", 24.160, 153.493],
  ["M9", 24.160, 160.160],
  ["M9", 24.160, 166.827],
  ["M9", 16.160, 153.493],
  ["M9", 16.160, 160.160],
  ["M9", 16.160, 166.827],
  ["M9", 104.160, 153.493],
  ["M9", 104.160, 160.160],
  ["M9", 104.160, 166.827],
  ["M9", 96.160, 153.493],
  ["M9", 96.160, 160.160],
  ["M9", 96.160, 166.827],
  ["M9", 184.160, 153.493],
  ["M9", 184.160, 160.160],
  ["M9", 184.160, 166.827],
  ["M9", 176.160, 153.493],
  ["M9", 176.160, 160.160],
  ["M9", 176.160, 166.827],
  ["M9", 264.160, 153.493],
  ["M9", 264.160, 160.160],
  ["M9", 264.160, 166.827],
  ["M9", 256.160, 153.493],
  ["M9", 256.160, 160.160],
  ["M9", 256.160, 166.827],
  ["M9", 344.160, 153.493],
  ["M9", 344.160, 160.160],
  ["M9", 344.160, 166.827],
  ["M9", 336.160, 153.493],
  ["M9", 336.160, 160.160],
  ["M9", 336.160, 166.827],
  ["M9", 424.160, 153.493],
  ["M9", 424.160, 160.160],
  ["M9", 424.160, 166.827],
  ["M9", 416.160, 153.493],
  ["M9", 416.160, 160.160],
  ["M9", 416.160, 166.827],
  ["M9", 64.160, 193.493],
  ["M9", 64.160, 200.160],
  ["M9", 64.160, 206.827],
  ["M9", 56.160, 193.493],
  ["M9", 56.160, 200.160],
  ["M9", 56.160, 206.827],
  ["M9", 144.160, 193.493],
  ["M9", 144.160, 200.160],
  ["M9", 144.160, 206.827],
  ["M9", 136.160, 193.493],
  ["M9", 136.160, 200.160],
  ["M9", 136.160, 206.827],
  ["M9", 224.160, 193.493],
  ["M9", 224.160, 200.160],
  ["M9", 224.160, 206.827],
  ["M9", 216.160, 193.493],
  ["M9", 216.160, 200.160],
  ["M9", 216.160, 206.827],
  ["M9", 304.160, 193.493],
  ["M9", 304.160, 200.160],
  ["M9", 304.160, 206.827],
  ["M9", 296.160, 193.493],
  ["M9", 296.160, 200.160],
  ["M9", 296.160, 206.827],
  ["M9", 384.160, 193.493],
  ["M9", 384.160, 200.160],
  ["M9", 384.160, 206.827],
  ["M9", 376.160, 193.493],
  ["M9", 376.160, 200.160],
  ["M9", 376.160, 206.827],
  ["M9", 464.160, 193.493],
  ["M9", 464.160, 200.160],
  ["M9", 464.160, 206.827],
  ["M9", 456.160, 193.493],
  ["M9", 456.160, 200.160],
  ["M9", 456.160, 206.827],
]
sources.VSS = [
  ["M9", 28.160, 33.493],
  ["M9", 28.160, 40.160],
  ["M9", 28.160, 46.827],
  ["M9", 20.160, 33.493],
  ["M9", 20.160, 40.160],
  ["M9", 20.160, 46.827],
  ["M9", 68.160, 73.493],
  ["M9", 68.160, 80.160],
  ["M9", 68.160, 86.827],
  ["M9", 60.160, 73.493],
  ["M9", 60.160, 80.160],
  ["M9", 60.160, 86.827],
  ["M9", 148.160, 73.493],
  ["M9", 148.160, 80.160],
  ["M9", 148.160, 86.827],
  ["M9", 140.160, 73.493],
  ["M9", 140.160, 80.160],
  ["M9", 140.160, 86.827],
  ["M9", 228.160, 73.493],
  ["M9", 228.160, 80.160],
  ["M9", 228.160, 86.827],
  ["M9", 220.160, 73.493],
  ["M9", 220.160, 80.160],
  ["M9", 220.160, 86.827],
  ["M9", 308.160, 73.493],
  ["M9", 308.160, 80.160],
  ["M9", 308.160, 86.827],
  ["M9", 300.160, 73.493],
  ["M9", 300.160, 80.160],
  ["M9", 300.160, 86.827],
  ["M9", 388.160, 73.493],
  ["M9", 388.160, 80.160],
  ["M9", 388.160, 86.827],
  ["M9", 380.160, 73.493],
  ["M9", 380.160, 80.160],
  ["M9", 380.160, 86.827],
  ["M9", 468.160, 73.493],
  ["M9", 468.160, 80.160],
  ["M9", 468.160, 86.827],
  ["M9", 460.160, 73.493],
  ["M9", 460.160, 80.160],
  ["M9", 460.160, 86.827],
  ["M9", 28.160, 113.493],
  ["M9", 28.160, 120.160],
  ["M9", 28.160, 126.827],
  ["M9", 20.160, 113.493],
  ["M9", 20.160, 120.160],
  ["M9", 20.160, 126.827],
  ["M9", 108.160, 113.493],
  ["M9", 108.160, 120.160],
  ["M9", 108.160, 126.827],
  ["M9", 100.160, 113.493],
  ["M9", 100.160, 120.160],
  ["M9", 100.160, 126.827],
  ["M9", 188.160, 113.493],
  ["M9", 188.160, 120.160],
  ["M9", 188.160, 126.827],
  ["M9", 180.160, 113.493],
  ["M9", 180.160, 120.160],
  ["M9", 180.160, 126.827],
  ["M9", 268.160, 113.493],
  ["M9", 268.160, 120.160],
  ["M9", 268.160, 126.827],
  ["M9", 260.160, 113.493],
  ["M9", 260.160, 120.160],
  ["M9", 260.160, 126.827],
  ["M9", 348.160, 113.493],
  ["M9", 348.160, 120.160],
  ["M9", 348.160, 126.827],
  ["M9", 340.160, 113.493],
  ["M9", 340.160, 120.160],
  ["M9", 340.160, 126.827],
  ["M9", 428.160, 113.493],
  ["M9", 428.160, 120.160],
  ["M9", 428.160, 126.827],
  ["M9", 420.160, 113.493],
  ["M9", 420.160, 120.160],
  ["M9", 420.160, 126.827],
  ["M9", 68.160, 153.493],
  ["M9", 68.160, 160.160],
  ["M9", 68.160, 166.827],
  ["M9", 60.160, 153.493],
  ["M9", 60.160, 160.160],
  ["M9", 60.160, 166.827],
  ["M9", 148.160, 153.493],
  ["M9", 148.160, 160.160],
  ["M9", 148.160, 166.827],
  ["M9", 140.160, 153.493],
  ["M9", 140.160, 160.160],
  ["M9", 140.160, 166.827],
  ["M9", 228.160, 153.493],
  ["M9", 228.160, 160.160],
  ["M9", 228.160, 166.827],
  ["M9", 220.160, 153.493],
  ["M9", 220.160, 160.160],
  ["M9", 220.160, 166.827],
  ["M9", 308.160, 153.493],
  ["M9", 308.160, 160.160],
  ["M9", 308.160, 166.827],
  ["M9", 300.160, 153.493],
  ["M9", 300.160, 160.160],
  ["M9", 300.160, 166.827],
  ["M9", 388.160, 153.493],
  ["M9", 388.160, 160.160],
  ["M9", 388.160, 166.827],
  ["M9", 380.160, 153.493],
  ["M9", 380.160, 160.160],
  ["M9", 380.160, 166.827],
  ["M9", 468.160, 153.493],
  ["M9", 468.160, 160.160],
  ["M9", 468.160, 166.827],
  ["M9", 460.160, 153.493],
  ["M9", 460.160, 160.160],
  ["M9", 460.160, 166.827],
  ["M9", 28.160, 193.493],
  ["M9", 28.160, 200.160],
  ["M9", 28.160, 206.827],
  ["M9", 20.160, 193.493],
  ["M9", 20.160, 200.160],
  ["M9", 20.160, 206.827],
  ["M9", 108.160, 193.493],
  ["M9", 108.160, 200.160],
  ["M9", 108.160, 206.827],
  ["M9", 100.160, 193.493],
  ["M9", 100.160, 200.160],
  ["M9", 100.160, 206.827],
  ["M9", 188.160, 193.493],
  ["M9", 188.160, 200.160],
  ["M9", 188.160, 206.827],
  ["M9", 180.160, 193.493],
  ["M9", 180.160, 200.160],
  ["M9", 180.160, 206.827],
  ["M9", 268.160, 193.493],
  ["M9", 268.160, 200.160],
  ["M9", 268.160, 206.827],
  ["M9", 260.160, 193.493],
  ["M9", 260.160, 200.160],
  ["M9", 260.160, 206.827],
  ["M9", 348.160, 193.493],
  ["M9", 348.160, 200.160],
  ["M9", 348.160, 206.827],
  ["M9", 340.160, 193.493],
  ["M9", 340.160, 200.160],
  ["M9", 340.160, 206.827],
  ["M9", 428.160, 193.493],
  ["M9", 428.160, 200.160],
  ["M9", 428.160, 206.827],
  ["M9", 420.160, 193.493],
  ["M9", 420.160, 200.160],
  ["M9", 420.160, 206.827],
]
