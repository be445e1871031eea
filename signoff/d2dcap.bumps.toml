# Power bumps of d2dcap as feed points on the M9 straps. Written by flow/bumps.py from /var/cache/d2dcap/build-g1/floorplan/3_pdn.def.
# 40 um checkerboard, 20 um pads, none over the PHY.
[power]
sources.VDD = [
  ["M9", 464.160, 32.660],
  ["M9", 464.160, 35.660],
  ["M9", 464.160, 38.660],
  ["M9", 464.160, 41.660],
  ["M9", 464.160, 44.660],
  ["M9", 464.160, 47.660],
  ["M9", 456.160, 32.660],
  ["M9", 456.160, 35.660],
  ["M9", 456.160, 38.660],
  ["M9", 456.160, 41.660],
  ["M9", 456.160, 44.660],
  ["M9", 456.160, 47.660],
  ["M9", 24.160, 72.660],
  ["M9", 24.160, 75.660],
  ["M9", 24.160, 78.660],
  ["M9", 24.160, 81.660],
  ["M9", 24.160, 84.660],
  ["M9", 24.160, 87.660],
  ["M9", 16.160, 72.660],
  ["M9", 16.160, 75.660],
  ["M9", 16.160, 78.660],
  ["M9", 16.160, 81.660],
  ["M9", 16.160, 84.660],
  ["M9", 16.160, 87.660],
  ["M9", 104.160, 72.660],
  ["M9", 104.160, 75.660],
  ["M9", 104.160, 78.660],
  ["M9", 104.160, 81.660],
  ["M9", 104.160, 84.660],
  ["M9", 104.160, 87.660],
  ["M9", 96.160, 72.660],
  ["M9", 96.160, 75.660],
  ["M9", 96.160, 78.660],
  ["M9", 96.160, 81.660],
  ["M9", 96.160, 84.660],
  ["M9", 96.160, 87.660],
  ["M9", 184.160, 72.660],
  ["M9", 184.160, 75.660],
  ["M9", 184.160, 78.660],
  ["M9", 184.160, 81.660],
  ["M9", 184.160, 84.660],
  ["M9", 184.160, 87.660],
  ["M9", 176.160, 72.660],
  ["M9", 176.160, 75.660],
  ["M9", 176.160, 78.660],
  ["M9", 176.160, 81.660],
  ["M9", 176.160, 84.660],
  ["M9", 176.160, 87.660],
  ["M9", 264.160, 72.660],
  ["M9", 264.160, 75.660],
  ["M9", 264.160, 78.660],
  ["M9", 264.160, 81.660],
  ["M9", 264.160, 84.660],
  ["M9", 264.160, 87.660],
  ["M9", 256.160, 72.660],
  ["M9", 256.160, 75.660],
  ["M9", 256.160, 78.660],
  ["M9", 256.160, 81.660],
  ["M9", 256.160, 84.660],
  ["M9", 256.160, 87.660],
  ["M9", 344.160, 72.660],
  ["M9", 344.160, 75.660],
  ["M9", 344.160, 78.660],
  ["M9", 344.160, 81.660],
  ["M9", 344.160, 84.660],
  ["M9", 344.160, 87.660],
  ["M9", 336.160, 72.660],
  ["M9", 336.160, 75.660],
  ["M9", 336.160, 78.660],
  ["M9", 336.160, 81.660],
  ["M9", 336.160, 84.660],
  ["M9", 336.160, 87.660],
  ["M9", 424.160, 72.660],
  ["M9", 424.160, 75.660],
  ["M9", 424.160, 78.660],
  ["M9", 424.160, 81.660],
  ["M9", 424.160, 84.660],
  ["M9", 424.160, 87.660],
  ["M9", 416.160, 72.660],
  ["M9", 416.160, 75.660],
  ["M9", 416.160, 78.660],
  ["M9", 416.160, 81.660],
  ["M9", 416.160, 84.660],
  ["M9", 416.160, 87.660],
  ["M9", 64.160, 112.660],
  ["M9", 64.160, 115.660],
  ["M9", 64.160, 118.660],
  ["M9", 64.160, 121.660],
  ["M9", 64.160, 124.660],
  ["M9", 64.160, 127.660],
  ["M9", 56.160, 112.660],
  ["M9", 56.160, 115.660],
  ["M9", 56.160, 118.660],
  ["M9", 56.160, 121.660],
  ["M9", 56.160, 124.660],
  ["M9", 56.160, 127.660],
  ["M9", 144.160, 112.660],
  ["M9", 144.160, 115.660],
  ["M9", 144.160, 118.660],
  ["M9", 144.160, 121.660],
  ["M9", 144.160, 124.660],
  ["M9", 144.160, 127.660],
  ["M9", 136.160, 112.660],
  ["M9", 136.160, 115.660],
  ["M9", 136.160, 118.660],
  ["M9", 136.160, 121.660],
  ["M9", 136.160, 124.660],
  ["M9", 136.160, 127.660],
  ["M9", 224.160, 112.660],
  ["M9", 224.160, 115.660],
  ["M9", 224.160, 118.660],
  ["M9", 224.160, 121.660],
  ["M9", 224.160, 124.660],
  ["M9", 224.160, 127.660],
  ["M9", 216.160, 112.660],
  ["M9", 216.160, 115.660],
  ["M9", 216.160, 118.660],
  ["M9", 216.160, 121.660],
  ["M9", 216.160, 124.660],
  ["M9", 216.160, 127.660],
  ["M9", 304.160, 112.660],
  ["M9", 304.160, 115.660],
  ["M9", 304.160, 118.660],
  ["M9", 304.160, 121.660],
  ["M9", 304.160, 124.660],
  ["M9", 304.160, 127.660],
  ["M9", 296.160, 112.660],
  ["M9", 296.160, 115.660],
  ["M9", 296.160, 118.660],
  ["M9", 296.160, 121.660],
  ["M9", 296.160, 124.660],
  ["M9", 296.160, 127.660],
  ["M9", 384.160, 112.660],
  ["M9", 384.160, 115.660],
  ["M9", 384.160, 118.660],
  ["M9", 384.160, 121.660],
  ["M9", 384.160, 124.660],
  ["M9", 384.160, 127.660],
  ["M9", 376.160, 112.660],
  ["M9", 376.160, 115.660],
  ["M9", 376.160, 118.660],
  ["M9", 376.160, 121.660],
  ["M9", 376.160, 124.660],
  ["M9", 376.160, 127.660],
  ["M9", 464.160, 112.660],
  ["M9", 464.160, 115.660],
  ["M9", 464.160, 118.660],
  ["M9", 464.160, 121.660],
  ["M9", 464.160, 124.660],
  ["M9", 464.160, 127.660],
  ["M9", 456.160, 112.660],
  ["M9", 456.160, 115.660],
  ["M9", 456.160, 118.660],
  ["M9", 456.160, 121.660],
  ["M9", 456.160, 124.660],
  ["M9", 456.160, 127.660],
  ["M9", 24.160, 152.660],
  ["M9", 24.160, 155.660],
  ["M9", 24.160, 158.660],
  ["M9", 24.160, 161.660],
  ["M9", 24.160, 164.660],
  ["M9", 24.160, 167.660],
  ["M9", 16.160, 152.660],
  ["M9", 16.160, 155.660],
  ["M9", 16.160, 158.660],
  ["M9", 16.160, 161.660],
  ["M9", 16.160, 164.660],
  ["M9", 16.160, 167.660],
  ["M9", 104.160, 152.660],
  ["M9", 104.160, 155.660],
  ["M9", 104.160, 158.660],
  ["M9", 104.160, 161.660],
  ["M9", 104.160, 164.660],
  ["M9", 104.160, 167.660],
  ["M9", 96.160, 152.660],
  ["M9", 96.160, 155.660],
  ["M9", 96.160, 158.660],
  ["M9", 96.160, 161.660],
  ["M9", 96.160, 164.660],
  ["M9", 96.160, 167.660],
  ["M9", 184.160, 152.660],
  ["M9", 184.160, 155.660],
  ["M9", 184.160, 158.660],
  ["M9", 184.160, 161.660],
  ["M9", 184.160, 164.660],
  ["M9", 184.160, 167.660],
  ["M9", 176.160, 152.660],
  ["M9", 176.160, 155.660],
  ["M9", 176.160, 158.660],
  ["M9", 176.160, 161.660],
  ["M9", 176.160, 164.660],
  ["M9", 176.160, 167.660],
  ["M9", 264.160, 152.660],
  ["M9", 264.160, 155.660],
  ["M9", 264.160, 158.660],
  ["M9", 264.160, 161.660],
  ["M9", 264.160, 164.660],
  ["M9", 264.160, 167.660],
  ["M9", 256.160, 152.660],
  ["M9", 256.160, 155.660],
  ["M9", 256.160, 158.660],
  ["M9", 256.160, 161.660],
  ["M9", 256.160, 164.660],
  ["M9", 256.160, 167.660],
  ["M9", 344.160, 152.660],
  ["M9", 344.160, 155.660],
  ["M9", 344.160, 158.660],
  ["M9", 344.160, 161.660],
  ["M9", 344.160, 164.660],
  ["M9", 344.160, 167.660],
  ["M9", 336.160, 152.660],
  ["M9", 336.160, 155.660],
  ["M9", 336.160, 158.660],
  ["M9", 336.160, 161.660],
  ["M9", 336.160, 164.660],
  ["M9", 336.160, 167.660],
  ["M9", 424.160, 152.660],
  ["M9", 424.160, 155.660],
  ["M9", 424.160, 158.660],
  ["M9", 424.160, 161.660],
  ["M9", 424.160, 164.660],
  ["M9", 424.160, 167.660],
  ["M9", 416.160, 152.660],
  ["M9", 416.160, 155.660],
  ["M9", 416.160, 158.660],
  ["M9", 416.160, 161.660],
  ["M9", 416.160, 164.660],
  ["M9", 416.160, 167.660],
  ["M9", 64.160, 192.660],
  ["M9", 64.160, 195.660],
  ["M9", 64.160, 198.660],
  ["M9", 64.160, 201.660],
  ["M9", 64.160, 204.660],
  ["M9", 64.160, 207.660],
  ["M9", 56.160, 192.660],
  ["M9", 56.160, 195.660],
  ["M9", 56.160, 198.660],
  ["M9", 56.160, 201.660],
  ["M9", 56.160, 204.660],
  ["M9", 56.160, 207.660],
  ["M9", 144.160, 192.660],
  ["M9", 144.160, 195.660],
  ["M9", 144.160, 198.660],
  ["M9", 144.160, 201.660],
  ["M9", 144.160, 204.660],
  ["M9", 144.160, 207.660],
  ["M9", 136.160, 192.660],
  ["M9", 136.160, 195.660],
  ["M9", 136.160, 198.660],
  ["M9", 136.160, 201.660],
  ["M9", 136.160, 204.660],
  ["M9", 136.160, 207.660],
  ["M9", 224.160, 192.660],
  ["M9", 224.160, 195.660],
  ["M9", 224.160, 198.660],
  ["M9", 224.160, 201.660],
  ["M9", 224.160, 204.660],
  ["M9", 224.160, 207.660],
  ["M9", 216.160, 192.660],
  ["M9", 216.160, 195.660],
  ["M9", 216.160, 198.660],
  ["M9", 216.160, 201.660],
  ["M9", 216.160, 204.660],
  ["M9", 216.160, 207.660],
  ["M9", 304.160, 192.660],
  ["M9", 304.160, 195.660],
  ["M9", 304.160, 198.660],
  ["M9", 304.160, 201.660],
  ["M9", 304.160, 204.660],
  ["M9", 304.160, 207.660],
  ["M9", 296.160, 192.660],
  ["M9", 296.160, 195.660],
  ["M9", 296.160, 198.660],
  ["M9", 296.160, 201.660],
  ["M9", 296.160, 204.660],
  ["M9", 296.160, 207.660],
  ["M9", 384.160, 192.660],
  ["M9", 384.160, 195.660],
  ["M9", 384.160, 198.660],
  ["M9", 384.160, 201.660],
  ["M9", 384.160, 204.660],
  ["M9", 384.160, 207.660],
  ["M9", 376.160, 192.660],
  ["M9", 376.160, 195.660],
  ["M9", 376.160, 198.660],
  ["M9", 376.160, 201.660],
  ["M9", 376.160, 204.660],
  ["M9", 376.160, 207.660],
  ["M9", 464.160, 192.660],
  ["M9", 464.160, 195.660],
  ["M9", 464.160, 198.660],
  ["M9", 464.160, 201.660],
  ["M9", 464.160, 204.660],
  ["M9", 464.160, 207.660],
  ["M9", 456.160, 192.660],
  ["M9", 456.160, 195.660],
  ["M9", 456.160, 198.660],
  ["M9", 456.160, 201.660],
  ["M9", 456.160, 204.660],
  ["M9", 456.160, 207.660],
]
sources.VSS = [
  ["M9", 28.160, 32.660],
  ["M9", 28.160, 35.660],
  ["M9", 28.160, 38.660],
  ["M9", 28.160, 41.660],
  ["M9", 28.160, 44.660],
  ["M9", 28.160, 47.660],
  ["M9", 20.160, 32.660],
  ["M9", 20.160, 35.660],
  ["M9", 20.160, 38.660],
  ["M9", 20.160, 41.660],
  ["M9", 20.160, 44.660],
  ["M9", 20.160, 47.660],
  ["M9", 68.160, 72.660],
  ["M9", 68.160, 75.660],
  ["M9", 68.160, 78.660],
  ["M9", 68.160, 81.660],
  ["M9", 68.160, 84.660],
  ["M9", 68.160, 87.660],
  ["M9", 60.160, 72.660],
  ["M9", 60.160, 75.660],
  ["M9", 60.160, 78.660],
  ["M9", 60.160, 81.660],
  ["M9", 60.160, 84.660],
  ["M9", 60.160, 87.660],
  ["M9", 148.160, 72.660],
  ["M9", 148.160, 75.660],
  ["M9", 148.160, 78.660],
  ["M9", 148.160, 81.660],
  ["M9", 148.160, 84.660],
  ["M9", 148.160, 87.660],
  ["M9", 140.160, 72.660],
  ["M9", 140.160, 75.660],
  ["M9", 140.160, 78.660],
  ["M9", 140.160, 81.660],
  ["M9", 140.160, 84.660],
  ["M9", 140.160, 87.660],
  ["M9", 228.160, 72.660],
  ["M9", 228.160, 75.660],
  ["M9", 228.160, 78.660],
  ["M9", 228.160, 81.660],
  ["M9", 228.160, 84.660],
  ["M9", 228.160, 87.660],
  ["M9", 220.160, 72.660],
  ["M9", 220.160, 75.660],
  ["M9", 220.160, 78.660],
  ["M9", 220.160, 81.660],
  ["M9", 220.160, 84.660],
  ["M9", 220.160, 87.660],
  ["M9", 308.160, 72.660],
  ["M9", 308.160, 75.660],
  ["M9", 308.160, 78.660],
  ["M9", 308.160, 81.660],
  ["M9", 308.160, 84.660],
  ["M9", 308.160, 87.660],
  ["M9", 300.160, 72.660],
  ["M9", 300.160, 75.660],
  ["M9", 300.160, 78.660],
  ["M9", 300.160, 81.660],
  ["M9", 300.160, 84.660],
  ["M9", 300.160, 87.660],
  ["M9", 388.160, 72.660],
  ["M9", 388.160, 75.660],
  ["M9", 388.160, 78.660],
  ["M9", 388.160, 81.660],
  ["M9", 388.160, 84.660],
  ["M9", 388.160, 87.660],
  ["M9", 380.160, 72.660],
  ["M9", 380.160, 75.660],
  ["M9", 380.160, 78.660],
  ["M9", 380.160, 81.660],
  ["M9", 380.160, 84.660],
  ["M9", 380.160, 87.660],
  ["M9", 468.160, 72.660],
  ["M9", 468.160, 75.660],
  ["M9", 468.160, 78.660],
  ["M9", 468.160, 81.660],
  ["M9", 468.160, 84.660],
  ["M9", 468.160, 87.660],
  ["M9", 460.160, 72.660],
  ["M9", 460.160, 75.660],
  ["M9", 460.160, 78.660],
  ["M9", 460.160, 81.660],
  ["M9", 460.160, 84.660],
  ["M9", 460.160, 87.660],
  ["M9", 28.160, 112.660],
  ["M9", 28.160, 115.660],
  ["M9", 28.160, 118.660],
  ["M9", 28.160, 121.660],
  ["M9", 28.160, 124.660],
  ["M9", 28.160, 127.660],
  ["M9", 20.160, 112.660],
  ["M9", 20.160, 115.660],
  ["M9", 20.160, 118.660],
  ["M9", 20.160, 121.660],
  ["M9", 20.160, 124.660],
  ["M9", 20.160, 127.660],
  ["M9", 108.160, 112.660],
  ["M9", 108.160, 115.660],
  ["M9", 108.160, 118.660],
  ["M9", 108.160, 121.660],
  ["M9", 108.160, 124.660],
  ["M9", 108.160, 127.660],
  ["M9", 100.160, 112.660],
  ["M9", 100.160, 115.660],
  ["M9", 100.160, 118.660],
  ["M9", 100.160, 121.660],
  ["M9", 100.160, 124.660],
  ["M9", 100.160, 127.660],
  ["M9", 188.160, 112.660],
  ["M9", 188.160, 115.660],
  ["M9", 188.160, 118.660],
  ["M9", 188.160, 121.660],
  ["M9", 188.160, 124.660],
  ["M9", 188.160, 127.660],
  ["M9", 180.160, 112.660],
  ["M9", 180.160, 115.660],
  ["M9", 180.160, 118.660],
  ["M9", 180.160, 121.660],
  ["M9", 180.160, 124.660],
  ["M9", 180.160, 127.660],
  ["M9", 268.160, 112.660],
  ["M9", 268.160, 115.660],
  ["M9", 268.160, 118.660],
  ["M9", 268.160, 121.660],
  ["M9", 268.160, 124.660],
  ["M9", 268.160, 127.660],
  ["M9", 260.160, 112.660],
  ["M9", 260.160, 115.660],
  ["M9", 260.160, 118.660],
  ["M9", 260.160, 121.660],
  ["M9", 260.160, 124.660],
  ["M9", 260.160, 127.660],
  ["M9", 348.160, 112.660],
  ["M9", 348.160, 115.660],
  ["M9", 348.160, 118.660],
  ["M9", 348.160, 121.660],
  ["M9", 348.160, 124.660],
  ["M9", 348.160, 127.660],
  ["M9", 340.160, 112.660],
  ["M9", 340.160, 115.660],
  ["M9", 340.160, 118.660],
  ["M9", 340.160, 121.660],
  ["M9", 340.160, 124.660],
  ["M9", 340.160, 127.660],
  ["M9", 428.160, 112.660],
  ["M9", 428.160, 115.660],
  ["M9", 428.160, 118.660],
  ["M9", 428.160, 121.660],
  ["M9", 428.160, 124.660],
  ["M9", 428.160, 127.660],
  ["M9", 420.160, 112.660],
  ["M9", 420.160, 115.660],
  ["M9", 420.160, 118.660],
  ["M9", 420.160, 121.660],
  ["M9", 420.160, 124.660],
  ["M9", 420.160, 127.660],
  ["M9", 68.160, 152.660],
  ["M9", 68.160, 155.660],
  ["M9", 68.160, 158.660],
  ["M9", 68.160, 161.660],
  ["M9", 68.160, 164.660],
  ["M9", 68.160, 167.660],
  ["M9", 60.160, 152.660],
  ["M9", 60.160, 155.660],
  ["M9", 60.160, 158.660],
  ["M9", 60.160, 161.660],
  ["M9", 60.160, 164.660],
  ["M9", 60.160, 167.660],
  ["M9", 148.160, 152.660],
  ["M9", 148.160, 155.660],
  ["M9", 148.160, 158.660],
  ["M9", 148.160, 161.660],
  ["M9", 148.160, 164.660],
  ["M9", 148.160, 167.660],
  ["M9", 140.160, 152.660],
  ["M9", 140.160, 155.660],
  ["M9", 140.160, 158.660],
  ["M9", 140.160, 161.660],
  ["M9", 140.160, 164.660],
  ["M9", 140.160, 167.660],
  ["M9", 228.160, 152.660],
  ["M9", 228.160, 155.660],
  ["M9", 228.160, 158.660],
  ["M9", 228.160, 161.660],
  ["M9", 228.160, 164.660],
  ["M9", 228.160, 167.660],
  ["M9", 220.160, 152.660],
  ["M9", 220.160, 155.660],
  ["M9", 220.160, 158.660],
  ["M9", 220.160, 161.660],
  ["M9", 220.160, 164.660],
  ["M9", 220.160, 167.660],
  ["M9", 308.160, 152.660],
  ["M9", 308.160, 155.660],
  ["M9", 308.160, 158.660],
  ["M9", 308.160, 161.660],
  ["M9", 308.160, 164.660],
  ["M9", 308.160, 167.660],
  ["M9", 300.160, 152.660],
  ["M9", 300.160, 155.660],
  ["M9", 300.160, 158.660],
  ["M9", 300.160, 161.660],
  ["M9", 300.160, 164.660],
  ["M9", 300.160, 167.660],
  ["M9", 388.160, 152.660],
  ["M9", 388.160, 155.660],
  ["M9", 388.160, 158.660],
  ["M9", 388.160, 161.660],
  ["M9", 388.160, 164.660],
  ["M9", 388.160, 167.660],
  ["M9", 380.160, 152.660],
  ["M9", 380.160, 155.660],
  ["M9", 380.160, 158.660],
  ["M9", 380.160, 161.660],
  ["M9", 380.160, 164.660],
  ["M9", 380.160, 167.660],
  ["M9", 468.160, 152.660],
  ["M9", 468.160, 155.660],
  ["M9", 468.160, 158.660],
  ["M9", 468.160, 161.660],
  ["M9", 468.160, 164.660],
  ["M9", 468.160, 167.660],
  ["M9", 460.160, 152.660],
  ["M9", 460.160, 155.660],
  ["M9", 460.160, 158.660],
  ["M9", 460.160, 161.660],
  ["M9", 460.160, 164.660],
  ["M9", 460.160, 167.660],
  ["M9", 28.160, 192.660],
  ["M9", 28.160, 195.660],
  ["M9", 28.160, 198.660],
  ["M9", 28.160, 201.660],
  ["M9", 28.160, 204.660],
  ["M9", 28.160, 207.660],
  ["M9", 20.160, 192.660],
  ["M9", 20.160, 195.660],
  ["M9", 20.160, 198.660],
  ["M9", 20.160, 201.660],
  ["M9", 20.160, 204.660],
  ["M9", 20.160, 207.660],
  ["M9", 108.160, 192.660],
  ["M9", 108.160, 195.660],
  ["M9", 108.160, 198.660],
  ["M9", 108.160, 201.660],
  ["M9", 108.160, 204.660],
  ["M9", 108.160, 207.660],
  ["M9", 100.160, 192.660],
  ["M9", 100.160, 195.660],
  ["M9", 100.160, 198.660],
  ["M9", 100.160, 201.660],
  ["M9", 100.160, 204.660],
  ["M9", 100.160, 207.660],
  ["M9", 188.160, 192.660],
  ["M9", 188.160, 195.660],
  ["M9", 188.160, 198.660],
  ["M9", 188.160, 201.660],
  ["M9", 188.160, 204.660],
  ["M9", 188.160, 207.660],
  ["M9", 180.160, 192.660],
  ["M9", 180.160, 195.660],
  ["M9", 180.160, 198.660],
  ["M9", 180.160, 201.660],
  ["M9", 180.160, 204.660],
  ["M9", 180.160, 207.660],
  ["M9", 268.160, 192.660],
  ["M9", 268.160, 195.660],
  ["M9", 268.160, 198.660],
  ["M9", 268.160, 201.660],
  ["M9", 268.160, 204.660],
  ["M9", 268.160, 207.660],
  ["M9", 260.160, 192.660],
  ["M9", 260.160, 195.660],
  ["M9", 260.160, 198.660],
  ["M9", 260.160, 201.660],
  ["M9", 260.160, 204.660],
  ["M9", 260.160, 207.660],
  ["M9", 348.160, 192.660],
  ["M9", 348.160, 195.660],
  ["M9", 348.160, 198.660],
  ["M9", 348.160, 201.660],
  ["M9", 348.160, 204.660],
  ["M9", 348.160, 207.660],
  ["M9", 340.160, 192.660],
  ["M9", 340.160, 195.660],
  ["M9", 340.160, 198.660],
  ["M9", 340.160, 201.660],
  ["M9", 340.160, 204.660],
  ["M9", 340.160, 207.660],
  ["M9", 428.160, 192.660],
  ["M9", 428.160, 195.660],
  ["M9", 428.160, 198.660],
  ["M9", 428.160, 201.660],
  ["M9", 428.160, 204.660],
  ["M9", 428.160, 207.660],
  ["M9", 420.160, 192.660],
  ["M9", 420.160, 195.660],
  ["M9", 420.160, 198.660],
  ["M9", 420.160, 201.660],
  ["M9", 420.160, 204.660],
  ["M9", 420.160, 207.660],
]
