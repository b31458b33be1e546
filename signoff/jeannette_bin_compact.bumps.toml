# Written by 'make compact-bumps' from the bump map of flow/grid.tcl on the compact outline.
[power]
sources.VDD = [["M9", 19.080, 12.000], ["M9", 19.080, 16.000], ["M9", 19.080, 20.000], ["M9", 19.080, 24.000], ["M9", 19.080, 28.000], ["M9", 27.080, 12.000], ["M9", 27.080, 16.000], ["M9", 27.080, 20.000], ["M9", 27.080, 24.000], ["M9", 27.080, 28.000], ["M9", 19.080, 52.000], ["M9", 19.080, 56.000], ["M9", 19.080, 60.000], ["M9", 19.080, 64.000], ["M9", 19.080, 68.000], ["M9", 27.080, 52.000], ["M9", 27.080, 56.000], ["M9", 27.080, 60.000], ["M9", 27.080, 64.000], ["M9", 27.080, 68.000], ["M9", 19.080, 92.000], ["M9", 19.080, 96.000], ["M9", 19.080, 100.000], ["M9", 19.080, 104.000], ["M9", 19.080, 108.000], ["M9", 27.080, 92.000], ["M9", 27.080, 96.000], ["M9", 27.080, 100.000], ["M9", 27.080, 104.000], ["M9", 27.080, 108.000], ["M9", 59.080, 12.000], ["M9", 59.080, 16.000], ["M9", 59.080, 20.000], ["M9", 59.080, 24.000], ["M9", 59.080, 28.000], ["M9", 67.080, 12.000], ["M9", 67.080, 16.000], ["M9", 67.080, 20.000], ["M9", 67.080, 24.000], ["M9", 67.080, 28.000], ["M9", 59.080, 52.000], ["M9", 59.080, 56.000], ["M9", 59.080, 60.000], ["M9", 59.080, 64.000], ["M9", 59.080, 68.000], ["M9", 67.080, 52.000], ["M9", 67.080, 56.000], ["M9", 67.080, 60.000], ["M9", 67.080, 64.000], ["M9", 67.080, 68.000], ["M9", 59.080, 92.000], ["M9", 59.080, 96.000], ["M9", 59.080, 100.000], ["M9", 59.080, 104.000], ["M9", 59.080, 108.000], ["M9", 67.080, 92.000], ["M9", 67.080, 96.000], ["M9", 67.080, 100.000], ["M9", 67.080, 104.000], ["M9", 67.080, 108.000], ["M9", 99.080, 12.000], ["M9", 99.080, 16.000], ["M9", 99.080, 20.000], ["M9", 99.080, 24.000], ["M9", 99.080, 28.000], ["M9", 107.080, 12.000], ["M9", 107.080, 16.000], ["M9", 107.080, 20.000], ["M9", 107.080, 24.000], ["M9", 107.080, 28.000], ["M9", 99.080, 52.000], ["M9", 99.080, 56.000], ["M9", 99.080, 60.000], ["M9", 99.080, 64.000], ["M9", 99.080, 68.000], ["M9", 107.080, 52.000], ["M9", 107.080, 56.000], ["M9", 107.080, 60.000], ["M9", 107.080, 64.000], ["M9", 107.080, 68.000], ["M9", 99.080, 92.000], ["M9", 99.080, 96.000], ["M9", 99.080, 100.000], ["M9", 99.080, 104.000], ["M9", 99.080, 108.000], ["M9", 107.080, 92.000], ["M9", 107.080, 96.000], ["M9", 107.080, 100.000], ["M9", 107.080, 104.000], ["M9", 107.080, 108.000], ["M9", 139.080, 12.000], ["M9", 139.080, 16.000], ["M9", 139.080, 20.000], ["M9", 139.080, 24.000], ["M9", 139.080, 28.000], ["M9", 147.080, 12.000], ["M9", 147.080, 16.000], ["M9", 147.080, 20.000], ["M9", 147.080, 24.000], ["M9", 147.080, 28.000], ["M9", 139.080, 52.000], ["M9", 139.080, 56.000], ["M9", 139.080, 60.000], ["M9", 139.080, 64.000], ["M9", 139.080, 68.000], ["M9", 147.080, 52.000], ["M9", 147.080, 56.000], ["M9", 147.080, 60.000], ["M9", 147.080, 64.000], ["M9", 147.080, 68.000], ["M9", 139.080, 92.000], ["M9", 139.080, 96.000], ["M9", 139.080, 100.000], ["M9", 139.080, 104.000], ["M9", 139.080, 108.000], ["M9", 147.080, 92.000], ["M9", 147.080, 96.000], ["M9", 147.080, 100.000], ["M9", 147.080, 104.000], ["M9", 147.080, 108.000], ["M9", 179.080, 12.000], ["M9", 179.080, 16.000], ["M9", 179.080, 20.000], ["M9", 179.080, 24.000], ["M9", 179.080, 28.000], ["M9", 187.080, 12.000], ["M9", 187.080, 16.000], ["M9", 187.080, 20.000], ["M9", 187.080, 24.000], ["M9", 187.080, 28.000], ["M9", 179.080, 52.000], ["M9", 179.080, 56.000], ["M9", 179.080, 60.000], ["M9", 179.080, 64.000], ["M9", 179.080, 68.000], ["M9", 187.080, 52.000], ["M9", 187.080, 56.000], ["M9", 187.080, 60.000], ["M9", 187.080, 64.000], ["M9", 187.080, 68.000], ["M9", 179.080, 92.000], ["M9", 179.080, 96.000], ["M9", 179.080, 100.000], ["M9", 179.080, 104.000], ["M9", 179.080, 108.000], ["M9", 187.080, 92.000], ["M9", 187.080, 96.000], ["M9", 187.080, 100.000], ["M9", 187.080, 104.000], ["M9", 187.080, 108.000]]
sources.VSS = [["M9", 7.080, 4.000], ["M9", 7.080, 8.000], ["M9", 7.080, 32.000], ["M9", 7.080, 36.000], ["M9", 7.080, 40.000], ["M9", 7.080, 44.000], ["M9", 7.080, 48.000], ["M9", 7.080, 72.000], ["M9", 7.080, 76.000], ["M9", 7.080, 80.000], ["M9", 7.080, 84.000], ["M9", 7.080, 88.000], ["M9", 7.080, 112.000], ["M9", 7.080, 116.000], ["M9", 7.080, 120.000], ["M9", 7.080, 124.000], ["M9", 7.080, 128.000], ["M9", 39.080, 4.000], ["M9", 39.080, 8.000], ["M9", 47.080, 4.000], ["M9", 47.080, 8.000], ["M9", 39.080, 32.000], ["M9", 39.080, 36.000], ["M9", 39.080, 40.000], ["M9", 39.080, 44.000], ["M9", 39.080, 48.000], ["M9", 47.080, 32.000], ["M9", 47.080, 36.000], ["M9", 47.080, 40.000], ["M9", 47.080, 44.000], ["M9", 47.080, 48.000], ["M9", 39.080, 72.000], ["M9", 39.080, 76.000], ["M9", 39.080, 80.000], ["M9", 39.080, 84.000], ["M9", 39.080, 88.000], ["M9", 47.080, 72.000], ["M9", 47.080, 76.000], ["M9", 47.080, 80.000], ["M9", 47.080, 84.000], ["M9", 47.080, 88.000], ["M9", 39.080, 112.000], ["M9", 39.080, 116.000], ["M9", 39.080, 120.000], ["M9", 39.080, 124.000], ["M9", 39.080, 128.000], ["M9", 47.080, 112.000], ["M9", 47.080, 116.000], ["M9", 47.080, 120.000], ["M9", 47.080, 124.000], ["M9", 47.080, 128.000], ["M9", 79.080, 4.000], ["M9", 79.080, 8.000], ["M9", 87.080, 4.000], ["M9", 87.080, 8.000], ["M9", 79.080, 32.000], ["M9", 79.080, 36.000], ["M9", 79.080, 40.000], ["M9", 79.080, 44.000], ["M9", 79.080, 48.000], ["M9", 87.080, 32.000], ["M9", 87.080, 36.000], ["M9", 87.080, 40.000], ["M9", 87.080, 44.000], ["M9", 87.080, 48.000], ["M9", 79.080, 72.000], ["M9", 79.080, 76.000], ["M9", 79.080, 80.000], ["M9", 79.080, 84.000], ["M9", 79.080, 88.000], ["M9", 87.080, 72.000], ["M9", 87.080, 76.000], ["M9", 87.080, 80.000], ["M9", 87.080, 84.000], ["M9", 87.080, 88.000], ["M9", 79.080, 112.000], ["M9", 79.080, 116.000], ["M9", 79.080, 120.000], ["M9", 79.080, 124.000], ["M9", 79.080, 128.000], ["M9", 87.080, 112.000], ["M9", 87.080, 116.000], ["M9", 87.080, 120.000], ["M9", 87.080, 124.000], ["M9", 87.080, 128.000], ["M9", 119.080, 4.000], ["M9", 119.080, 8.000], ["M9", 127.080, 4.000], ["M9", 127.080, 8.000], ["M9", 119.080, 32.000], ["M9", 119.080, 36.000], ["M9", 119.080, 40.000], ["M9", 119.080, 44.000], ["M9", 119.080, 48.000], ["M9", 127.080, 32.000], ["M9", 127.080, 36.000], ["M9", 127.080, 40.000], ["M9", 127.080, 44.000], ["M9", 127.080, 48.000], ["M9", 119.080, 72.000], ["M9", 119.080, 76.000], ["M9", 119.080, 80.000], ["M9", 119.080, 84.000], ["M9", 119.080, 88.000], ["M9", 127.080, 72.000], ["M9", 127.080, 76.000], ["M9", 127.080, 80.000], ["M9", 127.080, 84.000], ["M9", 127.080, 88.000], ["M9", 119.080, 112.000], ["M9", 119.080, 116.000], ["M9", 119.080, 120.000], ["M9", 119.080, 124.000], ["M9", 119.080, 128.000], ["M9", 127.080, 112.000], ["M9", 127.080, 116.000], ["M9", 127.080, 120.000], ["M9", 127.080, 124.000], ["M9", 127.080, 128.000], ["M9", 159.080, 4.000], ["M9", 159.080, 8.000], ["M9", 167.080, 4.000], ["M9", 167.080, 8.000], ["M9", 159.080, 32.000], ["M9", 159.080, 36.000], ["M9", 159.080, 40.000], ["M9", 159.080, 44.000], ["M9", 159.080, 48.000], ["M9", 167.080, 32.000], ["M9", 167.080, 36.000], ["M9", 167.080, 40.000], ["M9", 167.080, 44.000], ["M9", 167.080, 48.000], ["M9", 159.080, 72.000], ["M9", 159.080, 76.000], ["M9", 159.080, 80.000], ["M9", 159.080, 84.000], ["M9", 159.080, 88.000], ["M9", 167.080, 72.000], ["M9", 167.080, 76.000], ["M9", 167.080, 80.000], ["M9", 167.080, 84.000], ["M9", 167.080, 88.000], ["M9", 159.080, 112.000], ["M9", 159.080, 116.000], ["M9", 159.080, 120.000], ["M9", 159.080, 124.000], ["M9", 159.080, 128.000], ["M9", 167.080, 112.000], ["M9", 167.080, 116.000], ["M9", 167.080, 120.000], ["M9", 167.080, 124.000], ["M9", 167.080, 128.000], ["M9", 199.080, 4.000], ["M9", 199.080, 8.000], ["M9", 199.080, 32.000], ["M9", 199.080, 36.000], ["M9", 199.080, 40.000], ["M9", 199.080, 44.000], ["M9", 199.080, 48.000], ["M9", 199.080, 72.000], ["M9", 199.080, 76.000], ["M9", 199.080, 80.000], ["M9", 199.080, 84.000], ["M9", 199.080, 88.000], ["M9", 199.080, 112.000], ["M9", 199.080, 116.000], ["M9", 199.080, 120.000], ["M9", 199.080, 124.000], ["M9", 199.080, 128.000]]
