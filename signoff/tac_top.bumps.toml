# Written by flow/tac_top/bumps.tcl (make top-bumps) from the top's floorplan.
[power]
sources.VDD = [["M9", 5.880, 39.240], ["M9", 5.880, 45.240], ["M9", 5.880, 51.240], ["M9", 12.280, 39.240], ["M9", 12.280, 45.240], ["M9", 12.280, 51.240], ["M9", 18.680, 39.240], ["M9", 18.680, 45.240], ["M9", 18.680, 51.240], ["M9", 5.880, 77.640], ["M9", 5.880, 83.640], ["M9", 5.880, 89.640], ["M9", 12.280, 77.640], ["M9", 12.280, 83.640], ["M9", 12.280, 89.640], ["M9", 18.680, 77.640], ["M9", 18.680, 83.640], ["M9", 18.680, 89.640], ["M9", 5.880, 116.040], ["M9", 5.880, 122.040], ["M9", 5.880, 128.040], ["M9", 12.280, 116.040], ["M9", 12.280, 122.040], ["M9", 12.280, 128.040], ["M9", 18.680, 116.040], ["M9", 18.680, 122.040], ["M9", 18.680, 128.040], ["M9", 5.880, 154.440], ["M9", 5.880, 160.440], ["M9", 5.880, 166.440], ["M9", 12.280, 154.440], ["M9", 12.280, 160.440], ["M9", 12.280, 166.440], ["M9", 18.680, 154.440], ["M9", 18.680, 160.440], ["M9", 18.680, 166.440], ["M9", 5.880, 192.840], ["M9", 5.880, 198.840], ["M9", 5.880, 204.840], ["M9", 12.280, 192.840], ["M9", 12.280, 198.840], ["M9", 12.280, 204.840], ["M9", 18.680, 192.840], ["M9", 18.680, 198.840], ["M9", 18.680, 204.840], ["M9", 44.280, 39.240], ["M9", 44.280, 45.240], ["M9", 44.280, 51.240], ["M9", 50.680, 39.240], ["M9", 50.680, 45.240], ["M9", 50.680, 51.240], ["M9", 57.080, 39.240], ["M9", 57.080, 45.240], ["M9", 57.080, 51.240], ["M9", 44.280, 77.640], ["M9", 44.280, 83.640], ["M9", 44.280, 89.640], ["M9", 50.680, 77.640], ["M9", 50.680, 83.640], ["M9", 50.680, 89.640], ["M9", 57.080, 77.640], ["M9", 57.080, 83.640], ["M9", 57.080, 89.640], ["M9", 44.280, 116.040], ["M9", 44.280, 122.040], ["M9", 44.280, 128.040], ["M9", 50.680, 116.040], ["M9", 50.680, 122.040], ["M9", 50.680, 128.040], ["M9", 57.080, 116.040], ["M9", 57.080, 122.040], ["M9", 57.080, 128.040], ["M9", 44.280, 154.440], ["M9", 44.280, 160.440], ["M9", 44.280, 166.440], ["M9", 50.680, 154.440], ["M9", 50.680, 160.440], ["M9", 50.680, 166.440], ["M9", 57.080, 154.440], ["M9", 57.080, 160.440], ["M9", 57.080, 166.440], ["M9", 44.280, 192.840], ["M9", 44.280, 198.840], ["M9", 44.280, 204.840], ["M9", 50.680, 192.840], ["M9", 50.680, 198.840], ["M9", 50.680, 204.840], ["M9", 57.080, 192.840], ["M9", 57.080, 198.840], ["M9", 57.080, 204.840], ["M9", 82.680, 39.240], ["M9", 82.680, 45.240], ["M9", 82.680, 51.240], ["M9", 89.080, 39.240], ["M9", 89.080, 45.240], ["M9", 89.080, 51.240], ["M9", 95.480, 39.240], ["M9", 95.480, 45.240], ["M9", 95.480, 51.240], ["M9", 82.680, 77.640], ["M9", 82.680, 83.640], ["M9", 82.680, 89.640], ["M9", 89.080, 77.640], ["M9", 89.080, 83.640], ["M9", 89.080, 89.640], ["M9", 95.480, 77.640], ["M9", 95.480, 83.640], ["M9", 95.480, 89.640], ["M9", 82.680, 116.040], ["M9", 82.680, 122.040], ["M9", 82.680, 128.040], ["M9", 89.080, 116.040], ["M9", 89.080, 122.040], ["M9", 89.080, 128.040], ["M9", 95.480, 116.040], ["M9", 95.480, 122.040], ["M9", 95.480, 128.040], ["M9", 82.680, 154.440], ["M9", 82.680, 160.440], ["M9", 82.680, 166.440], ["M9", 89.080, 154.440], ["M9", 89.080, 160.440], ["M9", 89.080, 166.440], ["M9", 95.480, 154.440], ["M9", 95.480, 160.440], ["M9", 95.480, 166.440], ["M9", 82.680, 192.840], ["M9", 82.680, 198.840], ["M9", 82.680, 204.840], ["M9", 89.080, 192.840], ["M9", 89.080, 198.840], ["M9", 89.080, 204.840], ["M9", 95.480, 192.840], ["M9", 95.480, 198.840], ["M9", 95.480, 204.840], ["M9", 121.080, 39.240], ["M9", 121.080, 45.240], ["M9", 121.080, 51.240], ["M9", 127.480, 39.240], ["M9", 127.480, 45.240], ["M9", 127.480, 51.240], ["M9", 133.880, 39.240], ["M9", 133.880, 45.240], ["M9", 133.880, 51.240], ["M9", 121.080, 77.640], ["M9", 121.080, 83.640], ["M9", 121.080, 89.640], ["M9", 127.480, 77.640], ["M9", 127.480, 83.640], ["M9", 127.480, 89.640], ["M9", 133.880, 77.640], ["M9", 133.880, 83.640], ["M9", 133.880, 89.640], ["M9", 121.080, 116.040], ["M9", 121.080, 122.040], ["M9", 121.080, 128.040], ["M9", 127.480, 116.040], ["M9", 127.480, 122.040], ["M9", 127.480, 128.040], ["M9", 133.880, 116.040], ["M9", 133.880, 122.040], ["M9", 133.880, 128.040], ["M9", 121.080, 154.440], ["M9", 121.080, 160.440], ["M9", 121.080, 166.440], ["M9", 127.480, 154.440], ["M9", 127.480, 160.440], ["M9", 127.480, 166.440], ["M9", 133.880, 154.440], ["M9", 133.880, 160.440], ["M9", 133.880, 166.440], ["M9", 121.080, 192.840], ["M9", 121.080, 198.840], ["M9", 121.080, 204.840], ["M9", 127.480, 192.840], ["M9", 127.480, 198.840], ["M9", 127.480, 204.840], ["M9", 133.880, 192.840], ["M9", 133.880, 198.840], ["M9", 133.880, 204.840], ["M9", 159.480, 39.240], ["M9", 159.480, 45.240], ["M9", 159.480, 51.240], ["M9", 165.880, 39.240], ["M9", 165.880, 45.240], ["M9", 165.880, 51.240], ["M9", 172.280, 39.240], ["M9", 172.280, 45.240], ["M9", 172.280, 51.240], ["M9", 159.480, 77.640], ["M9", 159.480, 83.640], ["M9", 159.480, 89.640], ["M9", 165.880, 77.640], ["M9", 165.880, 83.640], ["M9", 165.880, 89.640], ["M9", 172.280, 77.640], ["M9", 172.280, 83.640], ["M9", 172.280, 89.640], ["M9", 159.480, 116.040], ["M9", 159.480, 122.040], ["M9", 159.480, 128.040], ["M9", 165.880, 116.040], ["M9", 165.880, 122.040], ["M9", 165.880, 128.040], ["M9", 172.280, 116.040], ["M9", 172.280, 122.040], ["M9", 172.280, 128.040], ["M9", 159.480, 154.440], ["M9", 159.480, 160.440], ["M9", 159.480, 166.440], ["M9", 165.880, 154.440], ["M9", 165.880, 160.440], ["M9", 165.880, 166.440], ["M9", 172.280, 154.440], ["M9", 172.280, 160.440], ["M9", 172.280, 166.440], ["M9", 159.480, 192.840], ["M9", 159.480, 198.840], ["M9", 159.480, 204.840], ["M9", 165.880, 192.840], ["M9", 165.880, 198.840], ["M9", 165.880, 204.840], ["M9", 172.280, 192.840], ["M9", 172.280, 198.840], ["M9", 172.280, 204.840], ["M9", 197.880, 39.240], ["M9", 197.880, 45.240], ["M9", 197.880, 51.240], ["M9", 204.280, 39.240], ["M9", 204.280, 45.240], ["M9", 204.280, 51.240], ["M9", 210.680, 39.240], ["M9", 210.680, 45.240], ["M9", 210.680, 51.240], ["M9", 197.880, 77.640], ["M9", 197.880, 83.640], ["M9", 197.880, 89.640], ["M9", 204.280, 77.640], ["M9", 204.280, 83.640], ["M9", 204.280, 89.640], ["M9", 210.680, 77.640], ["M9", 210.680, 83.640], ["M9", 210.680, 89.640], ["M9", 197.880, 116.040], ["M9", 197.880, 122.040], ["M9", 197.880, 128.040], ["M9", 204.280, 116.040], ["M9", 204.280, 122.040], ["M9", 204.280, 128.040], ["M9", 210.680, 116.040], ["M9", 210.680, 122.040], ["M9", 210.680, 128.040], ["M9", 197.880, 154.440], ["M9", 197.880, 160.440], ["M9", 197.880, 166.440], ["M9", 204.280, 154.440], ["M9", 204.280, 160.440], ["M9", 204.280, 166.440], ["M9", 210.680, 154.440], ["M9", 210.680, 160.440], ["M9", 210.680, 166.440], ["M9", 197.880, 192.840], ["M9", 197.880, 198.840], ["M9", 197.880, 204.840], ["M9", 204.280, 192.840], ["M9", 204.280, 198.840], ["M9", 204.280, 204.840], ["M9", 210.680, 192.840], ["M9", 210.680, 198.840], ["M9", 210.680, 204.840], ["M9", 236.280, 39.240], ["M9", 236.280, 45.240], ["M9", 236.280, 51.240], ["M9", 242.680, 39.240], ["M9", 242.680, 45.240], ["M9", 242.680, 51.240], ["M9", 249.080, 39.240], ["M9", 249.080, 45.240], ["M9", 249.080, 51.240], ["M9", 236.280, 77.640], ["M9", 236.280, 83.640], ["M9", 236.280, 89.640], ["M9", 242.680, 77.640], ["M9", 242.680, 83.640], ["M9", 242.680, 89.640], ["M9", 249.080, 77.640], ["M9", 249.080, 83.640], ["M9", 249.080, 89.640], ["M9", 236.280, 116.040], ["M9", 236.280, 122.040], ["M9", 236.280, 128.040], ["M9", 242.680, 116.040], ["M9", 242.680, 122.040], ["M9", 242.680, 128.040], ["M9", 249.080, 116.040], ["M9", 249.080, 122.040], ["M9", 249.080, 128.040], ["M9", 236.280, 154.440], ["M9", 236.280, 160.440], ["M9", 236.280, 166.440], ["M9", 242.680, 154.440], ["M9", 242.680, 160.440], ["M9", 242.680, 166.440], ["M9", 249.080, 154.440], ["M9", 249.080, 160.440], ["M9", 249.080, 166.440], ["M9", 236.280, 192.840], ["M9", 236.280, 198.840], ["M9", 236.280, 204.840], ["M9", 242.680, 192.840], ["M9", 242.680, 198.840], ["M9", 242.680, 204.840], ["M9", 249.080, 192.840], ["M9", 249.080, 198.840], ["M9", 249.080, 204.840], ["M9", 274.680, 39.240], ["M9", 274.680, 45.240], ["M9", 274.680, 51.240], ["M9", 281.080, 39.240], ["M9", 281.080, 45.240], ["M9", 281.080, 51.240], ["M9", 287.480, 39.240], ["M9", 287.480, 45.240], ["M9", 287.480, 51.240], ["M9", 274.680, 77.640], ["M9", 274.680, 83.640], ["M9", 274.680, 89.640], ["M9", 281.080, 77.640], ["M9", 281.080, 83.640], ["M9", 281.080, 89.640], ["M9", 287.480, 77.640], ["M9", 287.480, 83.640], ["M9", 287.480, 89.640], ["M9", 274.680, 116.040], ["M9", 274.680, 122.040], ["M9", 274.680, 128.040], ["M9", 281.080, 116.040], ["M9", 281.080, 122.040], ["M9", 281.080, 128.040], ["M9", 287.480, 116.040], ["M9", 287.480, 122.040], ["M9", 287.480, 128.040], ["M9", 274.680, 154.440], ["M9", 274.680, 160.440], ["M9", 274.680, 166.440], ["M9", 281.080, 154.440], ["M9", 281.080, 160.440], ["M9", 281.080, 166.440], ["M9", 287.480, 154.440], ["M9", 287.480, 160.440], ["M9", 287.480, 166.440], ["M9", 274.680, 192.840], ["M9", 274.680, 198.840], ["M9", 274.680, 204.840], ["M9", 281.080, 192.840], ["M9", 281.080, 198.840], ["M9", 281.080, 204.840], ["M9", 287.480, 192.840], ["M9", 287.480, 198.840], ["M9", 287.480, 204.840], ["M9", 313.080, 39.240], ["M9", 313.080, 45.240], ["M9", 313.080, 51.240], ["M9", 319.480, 39.240], ["M9", 319.480, 45.240], ["M9", 319.480, 51.240], ["M9", 325.880, 39.240], ["M9", 325.880, 45.240], ["M9", 325.880, 51.240], ["M9", 313.080, 77.640], ["M9", 313.080, 83.640], ["M9", 313.080, 89.640], ["M9", 319.480, 77.640], ["M9", 319.480, 83.640], ["M9", 319.480, 89.640], ["M9", 325.880, 77.640], ["M9", 325.880, 83.640], ["M9", 325.880, 89.640], ["M9", 313.080, 116.040], ["M9", 313.080, 122.040], ["M9", 313.080, 128.040], ["M9", 319.480, 116.040], ["M9", 319.480, 122.040], ["M9", 319.480, 128.040], ["M9", 325.880, 116.040], ["M9", 325.880, 122.040], ["M9", 325.880, 128.040], ["M9", 313.080, 154.440], ["M9", 313.080, 160.440], ["M9", 313.080, 166.440], ["M9", 319.480, 154.440], ["M9", 319.480, 160.440], ["M9", 319.480, 166.440], ["M9", 325.880, 154.440], ["M9", 325.880, 160.440], ["M9", 325.880, 166.440], ["M9", 313.080, 192.840], ["M9", 313.080, 198.840], ["M9", 313.080, 204.840], ["M9", 319.480, 192.840], ["M9", 319.480, 198.840], ["M9", 319.480, 204.840], ["M9", 325.880, 192.840], ["M9", 325.880, 198.840], ["M9", 325.880, 204.840], ["M9", 351.480, 39.240], ["M9", 351.480, 45.240], ["M9", 351.480, 51.240], ["M9", 357.880, 39.240], ["M9", 357.880, 45.240], ["M9", 357.880, 51.240], ["M9", 364.280, 39.240], ["M9", 364.280, 45.240], ["M9", 364.280, 51.240], ["M9", 351.480, 77.640], ["M9", 351.480, 83.640], ["M9", 351.480, 89.640], ["M9", 357.880, 77.640], ["M9", 357.880, 83.640], ["M9", 357.880, 89.640], ["M9", 364.280, 77.640], ["M9", 364.280, 83.640], ["M9", 364.280, 89.640], ["M9", 351.480, 116.040], ["M9", 351.480, 122.040], ["M9", 351.480, 128.040], ["M9", 357.880, 116.040], ["M9", 357.880, 122.040], ["M9", 357.880, 128.040], ["M9", 364.280, 116.040], ["M9", 364.280, 122.040], ["M9", 364.280, 128.040], ["M9", 351.480, 154.440], ["M9", 351.480, 160.440], ["M9", 351.480, 166.440], ["M9", 357.880, 154.440], ["M9", 357.880, 160.440], ["M9", 357.880, 166.440], ["M9", 364.280, 154.440], ["M9", 364.280, 160.440], ["M9", 364.280, 166.440], ["M9", 351.480, 192.840], ["M9", 351.480, 198.840], ["M9", 351.480, 204.840], ["M9", 357.880, 192.840], ["M9", 357.880, 198.840], ["M9", 357.880, 204.840], ["M9", 364.280, 192.840], ["M9", 364.280, 198.840], ["M9", 364.280, 204.840], ["M9", 389.880, 39.240], ["M9", 389.880, 45.240], ["M9", 389.880, 51.240], ["M9", 396.280, 39.240], ["M9", 396.280, 45.240], ["M9", 396.280, 51.240], ["M9", 402.680, 39.240], ["M9", 402.680, 45.240], ["M9", 402.680, 51.240], ["M9", 389.880, 77.640], ["M9", 389.880, 83.640], ["M9", 389.880, 89.640], ["M9", 396.280, 77.640], ["M9", 396.280, 83.640], ["M9", 396.280, 89.640], ["M9", 402.680, 77.640], ["M9", 402.680, 83.640], ["M9", 402.680, 89.640], ["M9", 389.880, 116.040], ["M9", 389.880, 122.040], ["M9", 389.880, 128.040], ["M9", 396.280, 116.040], ["M9", 396.280, 122.040], ["M9", 396.280, 128.040], ["M9", 402.680, 116.040], ["M9", 402.680, 122.040], ["M9", 402.680, 128.040], ["M9", 389.880, 154.440], ["M9", 389.880, 160.440], ["M9", 389.880, 166.440], ["M9", 396.280, 154.440], ["M9", 396.280, 160.440], ["M9", 396.280, 166.440], ["M9", 402.680, 154.440], ["M9", 402.680, 160.440], ["M9", 402.680, 166.440], ["M9", 389.880, 192.840], ["M9", 389.880, 198.840], ["M9", 389.880, 204.840], ["M9", 396.280, 192.840], ["M9", 396.280, 198.840], ["M9", 396.280, 204.840], ["M9", 402.680, 192.840], ["M9", 402.680, 198.840], ["M9", 402.680, 204.840], ["M9", 428.280, 39.240], ["M9", 428.280, 45.240], ["M9", 428.280, 51.240], ["M9", 434.680, 39.240], ["M9", 434.680, 45.240], ["M9", 434.680, 51.240], ["M9", 441.080, 39.240], ["M9", 441.080, 45.240], ["M9", 441.080, 51.240], ["M9", 428.280, 77.640], ["M9", 428.280, 83.640], ["M9", 428.280, 89.640], ["M9", 434.680, 77.640], ["M9", 434.680, 83.640], ["M9", 434.680, 89.640], ["M9", 441.080, 77.640], ["M9", 441.080, 83.640], ["M9", 441.080, 89.640], ["M9", 428.280, 116.040], ["M9", 428.280, 122.040], ["M9", 428.280, 128.040], ["M9", 434.680, 116.040], ["M9", 434.680, 122.040], ["M9", 434.680, 128.040], ["M9", 441.080, 116.040], ["M9", 441.080, 122.040], ["M9", 441.080, 128.040], ["M9", 428.280, 154.440], ["M9", 428.280, 160.440], ["M9", 428.280, 166.440], ["M9", 434.680, 154.440], ["M9", 434.680, 160.440], ["M9", 434.680, 166.440], ["M9", 441.080, 154.440], ["M9", 441.080, 160.440], ["M9", 441.080, 166.440], ["M9", 428.280, 192.840], ["M9", 428.280, 198.840], ["M9", 428.280, 204.840], ["M9", 434.680, 192.840], ["M9", 434.680, 198.840], ["M9", 434.680, 204.840], ["M9", 441.080, 192.840], ["M9", 441.080, 198.840], ["M9", 441.080, 204.840], ["M9", 466.680, 39.240], ["M9", 466.680, 45.240], ["M9", 466.680, 51.240], ["M9", 473.080, 39.240], ["M9", 473.080, 45.240], ["M9", 473.080, 51.240], ["M9", 479.480, 39.240], ["M9", 479.480, 45.240], ["M9", 479.480, 51.240], ["M9", 466.680, 77.640], ["M9", 466.680, 83.640], ["M9", 466.680, 89.640], ["M9", 473.080, 77.640], ["M9", 473.080, 83.640], ["M9", 473.080, 89.640], ["M9", 479.480, 77.640], ["M9", 479.480, 83.640], ["M9", 479.480, 89.640], ["M9", 466.680, 116.040], ["M9", 466.680, 122.040], ["M9", 466.680, 128.040], ["M9", 473.080, 116.040], ["M9", 473.080, 122.040], ["M9", 473.080, 128.040], ["M9", 479.480, 116.040], ["M9", 479.480, 122.040], ["M9", 479.480, 128.040], ["M9", 466.680, 154.440], ["M9", 466.680, 160.440], ["M9", 466.680, 166.440], ["M9", 473.080, 154.440], ["M9", 473.080, 160.440], ["M9", 473.080, 166.440], ["M9", 479.480, 154.440], ["M9", 479.480, 160.440], ["M9", 479.480, 166.440], ["M9", 466.680, 192.840], ["M9", 466.680, 198.840], ["M9", 466.680, 204.840], ["M9", 473.080, 192.840], ["M9", 473.080, 198.840], ["M9", 473.080, 204.840], ["M9", 479.480, 192.840], ["M9", 479.480, 198.840], ["M9", 479.480, 204.840]]
sources.VSS = [["M9", 28.280, 20.040], ["M9", 28.280, 26.040], ["M9", 28.280, 32.040], ["M9", 34.680, 20.040], ["M9", 34.680, 26.040], ["M9", 34.680, 32.040], ["M9", 41.080, 20.040], ["M9", 41.080, 26.040], ["M9", 41.080, 32.040], ["M9", 28.280, 58.440], ["M9", 28.280, 64.440], ["M9", 28.280, 70.440], ["M9", 34.680, 58.440], ["M9", 34.680, 64.440], ["M9", 34.680, 70.440], ["M9", 41.080, 58.440], ["M9", 41.080, 64.440], ["M9", 41.080, 70.440], ["M9", 28.280, 96.840], ["M9", 28.280, 102.840], ["M9", 28.280, 108.840], ["M9", 34.680, 96.840], ["M9", 34.680, 102.840], ["M9", 34.680, 108.840], ["M9", 41.080, 96.840], ["M9", 41.080, 102.840], ["M9", 41.080, 108.840], ["M9", 28.280, 135.240], ["M9", 28.280, 141.240], ["M9", 28.280, 147.240], ["M9", 34.680, 135.240], ["M9", 34.680, 141.240], ["M9", 34.680, 147.240], ["M9", 41.080, 135.240], ["M9", 41.080, 141.240], ["M9", 41.080, 147.240], ["M9", 28.280, 173.640], ["M9", 28.280, 179.640], ["M9", 28.280, 185.640], ["M9", 34.680, 173.640], ["M9", 34.680, 179.640], ["M9", 34.680, 185.640], ["M9", 41.080, 173.640], ["M9", 41.080, 179.640], ["M9", 41.080, 185.640], ["M9", 28.280, 212.040], ["M9", 28.280, 218.040], ["M9", 28.280, 224.040], ["M9", 34.680, 212.040], ["M9", 34.680, 218.040], ["M9", 34.680, 224.040], ["M9", 41.080, 212.040], ["M9", 41.080, 218.040], ["M9", 41.080, 224.040], ["M9", 66.680, 20.040], ["M9", 66.680, 26.040], ["M9", 66.680, 32.040], ["M9", 73.080, 20.040], ["M9", 73.080, 26.040], ["M9", 73.080, 32.040], ["M9", 79.480, 20.040], ["M9", 79.480, 26.040], ["M9", 79.480, 32.040], ["M9", 66.680, 58.440], ["M9", 66.680, 64.440], ["M9", 66.680, 70.440], ["M9", 73.080, 58.440], ["M9", 73.080, 64.440], ["M9", 73.080, 70.440], ["M9", 79.480, 58.440], ["M9", 79.480, 64.440], ["M9", 79.480, 70.440], ["M9", 66.680, 96.840], ["M9", 66.680, 102.840], ["M9", 66.680, 108.840], ["M9", 73.080, 96.840], ["M9", 73.080, 102.840], ["M9", 73.080, 108.840], ["M9", 79.480, 96.840], ["M9", 79.480, 102.840], ["M9", 79.480, 108.840], ["M9", 66.680, 135.240], ["M9", 66.680, 141.240], ["M9", 66.680, 147.240], ["M9", 73.080, 135.240], ["M9", 73.080, 141.240], ["M9", 73.080, 147.240], ["M9", 79.480, 135.240], ["M9", 79.480, 141.240], ["M9", 79.480, 147.240], ["M9", 66.680, 173.640], ["M9", 66.680, 179.640], ["M9", 66.680, 185.640], ["M9", 73.080, 173.640], ["M9", 73.080, 179.640], ["M9", 73.080, 185.640], ["M9", 79.480, 173.640], ["M9", 79.480, 179.640], ["M9", 79.480, 185.640], ["M9", 66.680, 212.040], ["M9", 66.680, 218.040], ["M9", 66.680, 224.040], ["M9", 73.080, 212.040], ["M9", 73.080, 218.040], ["M9", 73.080, 224.040], ["M9", 79.480, 212.040], ["M9", 79.480, 218.040], ["M9", 79.480, 224.040], ["M9", 105.080, 20.040], ["M9", 105.080, 26.040], ["M9", 105.080, 32.040], ["M9", 111.480, 20.040], ["M9", 111.480, 26.040], ["M9", 111.480, 32.040], ["M9", 117.880, 20.040], ["M9", 117.880, 26.040], ["M9", 117.880, 32.040], ["M9", 105.080, 58.440], ["M9", 105.080, 64.440], ["M9", 105.080, 70.440], ["M9", 111.480, 58.440], ["M9", 111.480, 64.440], ["M9", 111.480, 70.440], ["M9", 117.880, 58.440], ["M9", 117.880, 64.440], ["M9", 117.880, 70.440], ["M9", 105.080, 96.840], ["M9", 105.080, 102.840], ["M9", 105.080, 108.840], ["M9", 111.480, 96.840], ["M9", 111.480, 102.840], ["M9", 111.480, 108.840], ["M9", 117.880, 96.840], ["M9", 117.880, 102.840], ["M9", 117.880, 108.840], ["M9", 105.080, 135.240], ["M9", 105.080, 141.240], ["M9", 105.080, 147.240], ["M9", 111.480, 135.240], ["M9", 111.480, 141.240], ["M9", 111.480, 147.240], ["M9", 117.880, 135.240], ["M9", 117.880, 141.240], ["M9", 117.880, 147.240], ["M9", 105.080, 173.640], ["M9", 105.080, 179.640], ["M9", 105.080, 185.640], ["M9", 111.480, 173.640], ["M9", 111.480, 179.640], ["M9", 111.480, 185.640], ["M9", 117.880, 173.640], ["M9", 117.880, 179.640], ["M9", 117.880, 185.640], ["M9", 105.080, 212.040], ["M9", 105.080, 218.040], ["M9", 105.080, 224.040], ["M9", 111.480, 212.040], ["M9", 111.480, 218.040], ["M9", 111.480, 224.040], ["M9", 117.880, 212.040], ["M9", 117.880, 218.040], ["M9", 117.880, 224.040], ["M9", 143.480, 20.040], ["M9", 143.480, 26.040], ["M9", 143.480, 32.040], ["M9", 149.880, 20.040], ["M9", 149.880, 26.040], ["M9", 149.880, 32.040], ["M9", 156.280, 20.040], ["M9", 156.280, 26.040], ["M9", 156.280, 32.040], ["M9", 143.480, 58.440], ["M9", 143.480, 64.440], ["M9", 143.480, 70.440], ["M9", 149.880, 58.440], ["M9", 149.880, 64.440], ["M9", 149.880, 70.440], ["M9", 156.280, 58.440], ["M9", 156.280, 64.440], ["M9", 156.280, 70.440], ["M9", 143.480, 96.840], ["M9", 143.480, 102.840], ["M9", 143.480, 108.840], ["M9", 149.880, 96.840], ["M9", 149.880, 102.840], ["M9", 149.880, 108.840], ["M9", 156.280, 96.840], ["M9", 156.280, 102.840], ["M9", 156.280, 108.840], ["M9", 143.480, 135.240], ["M9", 143.480, 141.240], ["M9", 143.480, 147.240], ["M9", 149.880, 135.240], ["M9", 149.880, 141.240], ["M9", 149.880, 147.240], ["M9", 156.280, 135.240], ["M9", 156.280, 141.240], ["M9", 156.280, 147.240], ["M9", 143.480, 173.640], ["M9", 143.480, 179.640], ["M9", 143.480, 185.640], ["M9", 149.880, 173.640], ["M9", 149.880, 179.640], ["M9", 149.880, 185.640], ["M9", 156.280, 173.640], ["M9", 156.280, 179.640], ["M9", 156.280, 185.640], ["M9", 143.480, 212.040], ["M9", 143.480, 218.040], ["M9", 143.480, 224.040], ["M9", 149.880, 212.040], ["M9", 149.880, 218.040], ["M9", 149.880, 224.040], ["M9", 156.280, 212.040], ["M9", 156.280, 218.040], ["M9", 156.280, 224.040], ["M9", 181.880, 20.040], ["M9", 181.880, 26.040], ["M9", 181.880, 32.040], ["M9", 188.280, 20.040], ["M9", 188.280, 26.040], ["M9", 188.280, 32.040], ["M9", 194.680, 20.040], ["M9", 194.680, 26.040], ["M9", 194.680, 32.040], ["M9", 181.880, 58.440], ["M9", 181.880, 64.440], ["M9", 181.880, 70.440], ["M9", 188.280, 58.440], ["M9", 188.280, 64.440], ["M9", 188.280, 70.440], ["M9", 194.680, 58.440], ["M9", 194.680, 64.440], ["M9", 194.680, 70.440], ["M9", 181.880, 96.840], ["M9", 181.880, 102.840], ["M9", 181.880, 108.840], ["M9", 188.280, 96.840], ["M9", 188.280, 102.840], ["M9", 188.280, 108.840], ["M9", 194.680, 96.840], ["M9", 194.680, 102.840], ["M9", 194.680, 108.840], ["M9", 181.880, 135.240], ["M9", 181.880, 141.240], ["M9", 181.880, 147.240], ["M9", 188.280, 135.240], ["M9", 188.280, 141.240], ["M9", 188.280, 147.240], ["M9", 194.680, 135.240], ["M9", 194.680, 141.240], ["M9", 194.680, 147.240], ["M9", 181.880, 173.640], ["M9", 181.880, 179.640], ["M9", 181.880, 185.640], ["M9", 188.280, 173.640], ["M9", 188.280, 179.640], ["M9", 188.280, 185.640], ["M9", 194.680, 173.640], ["M9", 194.680, 179.640], ["M9", 194.680, 185.640], ["M9", 181.880, 212.040], ["M9", 181.880, 218.040], ["M9", 181.880, 224.040], ["M9", 188.280, 212.040], ["M9", 188.280, 218.040], ["M9", 188.280, 224.040], ["M9", 194.680, 212.040], ["M9", 194.680, 218.040], ["M9", 194.680, 224.040], ["M9", 220.280, 20.040], ["M9", 220.280, 26.040], ["M9", 220.280, 32.040], ["M9", 226.680, 20.040], ["M9", 226.680, 26.040], ["M9", 226.680, 32.040], ["M9", 233.080, 20.040], ["M9", 233.080, 26.040], ["M9", 233.080, 32.040], ["M9", 220.280, 58.440], ["M9", 220.280, 64.440], ["M9", 220.280, 70.440], ["M9", 226.680, 58.440], ["M9", 226.680, 64.440], ["M9", 226.680, 70.440], ["M9", 233.080, 58.440], ["M9", 233.080, 64.440], ["M9", 233.080, 70.440], ["M9", 220.280, 96.840], ["M9", 220.280, 102.840], ["M9", 220.280, 108.840], ["M9", 226.680, 96.840], ["M9", 226.680, 102.840], ["M9", 226.680, 108.840], ["M9", 233.080, 96.840], ["M9", 233.080, 102.840], ["M9", 233.080, 108.840], ["M9", 220.280, 135.240], ["M9", 220.280, 141.240], ["M9", 220.280, 147.240], ["M9", 226.680, 135.240], ["M9", 226.680, 141.240], ["M9", 226.680, 147.240], ["M9", 233.080, 135.240], ["M9", 233.080, 141.240], ["M9", 233.080, 147.240], ["M9", 220.280, 173.640], ["M9", 220.280, 179.640], ["M9", 220.280, 185.640], ["M9", 226.680, 173.640], ["M9", 226.680, 179.640], ["M9", 226.680, 185.640], ["M9", 233.080, 173.640], ["M9", 233.080, 179.640], ["M9", 233.080, 185.640], ["M9", 220.280, 212.040], ["M9", 220.280, 218.040], ["M9", 220.280, 224.040], ["M9", 226.680, 212.040], ["M9", 226.680, 218.040], ["M9", 226.680, 224.040], ["M9", 233.080, 212.040], ["M9", 233.080, 218.040], ["M9", 233.080, 224.040], ["M9", 258.680, 20.040], ["M9", 258.680, 26.040], ["M9", 258.680, 32.040], ["M9", 265.080, 20.040], ["M9", 265.080, 26.040], ["M9", 265.080, 32.040], ["M9", 271.480, 20.040], ["M9", 271.480, 26.040], ["M9", 271.480, 32.040], ["M9", 258.680, 58.440], ["M9", 258.680, 64.440], ["M9", 258.680, 70.440], ["M9", 265.080, 58.440], ["M9", 265.080, 64.440], ["M9", 265.080, 70.440], ["M9", 271.480, 58.440], ["M9", 271.480, 64.440], ["M9", 271.480, 70.440], ["M9", 258.680, 96.840], ["M9", 258.680, 102.840], ["M9", 258.680, 108.840], ["M9", 265.080, 96.840], ["M9", 265.080, 102.840], ["M9", 265.080, 108.840], ["M9", 271.480, 96.840], ["M9", 271.480, 102.840], ["M9", 271.480, 108.840], ["M9", 258.680, 135.240], ["M9", 258.680, 141.240], ["M9", 258.680, 147.240], ["M9", 265.080, 135.240], ["M9", 265.080, 141.240], ["M9", 265.080, 147.240], ["M9", 271.480, 135.240], ["M9", 271.480, 141.240], ["M9", 271.480, 147.240], ["M9", 258.680, 173.640], ["M9", 258.680, 179.640], ["M9", 258.680, 185.640], ["M9", 265.080, 173.640], ["M9", 265.080, 179.640], ["M9", 265.080, 185.640], ["M9", 271.480, 173.640], ["M9", 271.480, 179.640], ["M9", 271.480, 185.640], ["M9", 258.680, 212.040], ["M9", 258.680, 218.040], ["M9", 258.680, 224.040], ["M9", 265.080, 212.040], ["M9", 265.080, 218.040], ["M9", 265.080, 224.040], ["M9", 271.480, 212.040], ["M9", 271.480, 218.040], ["M9", 271.480, 224.040], ["M9", 297.080, 20.040], ["M9", 297.080, 26.040], ["M9", 297.080, 32.040], ["M9", 303.480, 20.040], ["M9", 303.480, 26.040], ["M9", 303.480, 32.040], ["M9", 309.880, 20.040], ["M9", 309.880, 26.040], ["M9", 309.880, 32.040], ["M9", 297.080, 58.440], ["M9", 297.080, 64.440], ["M9", 297.080, 70.440], ["M9", 303.480, 58.440], ["M9", 303.480, 64.440], ["M9", 303.480, 70.440], ["M9", 309.880, 58.440], ["M9", 309.880, 64.440], ["M9", 309.880, 70.440], ["M9", 297.080, 96.840], ["M9", 297.080, 102.840], ["M9", 297.080, 108.840], ["M9", 303.480, 96.840], ["M9", 303.480, 102.840], ["M9", 303.480, 108.840], ["M9", 309.880, 96.840], ["M9", 309.880, 102.840], ["M9", 309.880, 108.840], ["M9", 297.080, 135.240], ["M9", 297.080, 141.240], ["M9", 297.080, 147.240], ["M9", 303.480, 135.240], ["M9", 303.480, 141.240], ["M9", 303.480, 147.240], ["M9", 309.880, 135.240], ["M9", 309.880, 141.240], ["M9", 309.880, 147.240], ["M9", 297.080, 173.640], ["M9", 297.080, 179.640], ["M9", 297.080, 185.640], ["M9", 303.480, 173.640], ["M9", 303.480, 179.640], ["M9", 303.480, 185.640], ["M9", 309.880, 173.640], ["M9", 309.880, 179.640], ["M9", 309.880, 185.640], ["M9", 297.080, 212.040], ["M9", 297.080, 218.040], ["M9", 297.080, 224.040], ["M9", 303.480, 212.040], ["M9", 303.480, 218.040], ["M9", 303.480, 224.040], ["M9", 309.880, 212.040], ["M9", 309.880, 218.040], ["M9", 309.880, 224.040], ["M9", 335.480, 20.040], ["M9", 335.480, 26.040], ["M9", 335.480, 32.040], ["M9", 341.880, 20.040], ["M9", 341.880, 26.040], ["M9", 341.880, 32.040], ["M9", 348.280, 20.040], ["M9", 348.280, 26.040], ["M9", 348.280, 32.040], ["M9", 335.480, 58.440], ["M9", 335.480, 64.440], ["M9", 335.480, 70.440], ["M9", 341.880, 58.440], ["M9", 341.880, 64.440], ["M9", 341.880, 70.440], ["M9", 348.280, 58.440], ["M9", 348.280, 64.440], ["M9", 348.280, 70.440], ["M9", 335.480, 96.840], ["M9", 335.480, 102.840], ["M9", 335.480, 108.840], ["M9", 341.880, 96.840], ["M9", 341.880, 102.840], ["M9", 341.880, 108.840], ["M9", 348.280, 96.840], ["M9", 348.280, 102.840], ["M9", 348.280, 108.840], ["M9", 335.480, 135.240], ["M9", 335.480, 141.240], ["M9", 335.480, 147.240], ["M9", 341.880, 135.240], ["M9", 341.880, 141.240], ["M9", 341.880, 147.240], ["M9", 348.280, 135.240], ["M9", 348.280, 141.240], ["M9", 348.280, 147.240], ["M9", 335.480, 173.640], ["M9", 335.480, 179.640], ["M9", 335.480, 185.640], ["M9", 341.880, 173.640], ["M9", 341.880, 179.640], ["M9", 341.880, 185.640], ["M9", 348.280, 173.640], ["M9", 348.280, 179.640], ["M9", 348.280, 185.640], ["M9", 335.480, 212.040], ["M9", 335.480, 218.040], ["M9", 335.480, 224.040], ["M9", 341.880, 212.040], ["M9", 341.880, 218.040], ["M9", 341.880, 224.040], ["M9", 348.280, 212.040], ["M9", 348.280, 218.040], ["M9", 348.280, 224.040], ["M9", 373.880, 20.040], ["M9", 373.880, 26.040], ["M9", 373.880, 32.040], ["M9", 380.280, 20.040], ["M9", 380.280, 26.040], ["M9", 380.280, 32.040], ["M9", 386.680, 20.040], ["M9", 386.680, 26.040], ["M9", 386.680, 32.040], ["M9", 373.880, 58.440], ["M9", 373.880, 64.440], ["M9", 373.880, 70.440], ["M9", 380.280, 58.440], ["M9", 380.280, 64.440], ["M9", 380.280, 70.440], ["M9", 386.680, 58.440], ["M9", 386.680, 64.440], ["M9", 386.680, 70.440], ["M9", 373.880, 96.840], ["M9", 373.880, 102.840], ["M9", 373.880, 108.840], ["M9", 380.280, 96.840], ["M9", 380.280, 102.840], ["M9", 380.280, 108.840], ["M9", 386.680, 96.840], ["M9", 386.680, 102.840], ["M9", 386.680, 108.840], ["M9", 373.880, 135.240], ["M9", 373.880, 141.240], ["M9", 373.880, 147.240], ["M9", 380.280, 135.240], ["M9", 380.280, 141.240], ["M9", 380.280, 147.240], ["M9", 386.680, 135.240], ["M9", 386.680, 141.240], ["M9", 386.680, 147.240], ["M9", 373.880, 173.640], ["M9", 373.880, 179.640], ["M9", 373.880, 185.640], ["M9", 380.280, 173.640], ["M9", 380.280, 179.640], ["M9", 380.280, 185.640], ["M9", 386.680, 173.640], ["M9", 386.680, 179.640], ["M9", 386.680, 185.640], ["M9", 373.880, 212.040], ["M9", 373.880, 218.040], ["M9", 373.880, 224.040], ["M9", 380.280, 212.040], ["M9", 380.280, 218.040], ["M9", 380.280, 224.040], ["M9", 386.680, 212.040], ["M9", 386.680, 218.040], ["M9", 386.680, 224.040], ["M9", 412.280, 20.040], ["M9", 412.280, 26.040], ["M9", 412.280, 32.040], ["M9", 418.680, 20.040], ["M9", 418.680, 26.040], ["M9", 418.680, 32.040], ["M9", 425.080, 20.040], ["M9", 425.080, 26.040], ["M9", 425.080, 32.040], ["M9", 412.280, 58.440], ["M9", 412.280, 64.440], ["M9", 412.280, 70.440], ["M9", 418.680, 58.440], ["M9", 418.680, 64.440], ["M9", 418.680, 70.440], ["M9", 425.080, 58.440], ["M9", 425.080, 64.440], ["M9", 425.080, 70.440], ["M9", 412.280, 96.840], ["M9", 412.280, 102.840], ["M9", 412.280, 108.840], ["M9", 418.680, 96.840], ["M9", 418.680, 102.840], ["M9", 418.680, 108.840], ["M9", 425.080, 96.840], ["M9", 425.080, 102.840], ["M9", 425.080, 108.840], ["M9", 412.280, 135.240], ["M9", 412.280, 141.240], ["M9", 412.280, 147.240], ["M9", 418.680, 135.240], ["M9", 418.680, 141.240], ["M9", 418.680, 147.240], ["M9", 425.080, 135.240], ["M9", 425.080, 141.240], ["M9", 425.080, 147.240], ["M9", 412.280, 173.640], ["M9", 412.280, 179.640], ["M9", 412.280, 185.640], ["M9", 418.680, 173.640], ["M9", 418.680, 179.640], ["M9", 418.680, 185.640], ["M9", 425.080, 173.640], ["M9", 425.080, 179.640], ["M9", 425.080, 185.640], ["M9", 412.280, 212.040], ["M9", 412.280, 218.040], ["M9", 412.280, 224.040], ["M9", 418.680, 212.040], ["M9", 418.680, 218.040], ["M9", 418.680, 224.040], ["M9", 425.080, 212.040], ["M9", 425.080, 218.040], ["M9", 425.080, 224.040], ["M9", 450.680, 20.040], ["M9", 450.680, 26.040], ["M9", 450.680, 32.040], ["M9", 457.080, 20.040], ["M9", 457.080, 26.040], ["M9", 457.080, 32.040], ["M9", 463.480, 20.040], ["M9", 463.480, 26.040], ["M9", 463.480, 32.040], ["M9", 450.680, 58.440], ["M9", 450.680, 64.440], ["M9", 450.680, 70.440], ["M9", 457.080, 58.440], ["M9", 457.080, 64.440], ["M9", 457.080, 70.440], ["M9", 463.480, 58.440], ["M9", 463.480, 64.440], ["M9", 463.480, 70.440], ["M9", 450.680, 96.840], ["M9", 450.680, 102.840], ["M9", 450.680, 108.840], ["M9", 457.080, 96.840], ["M9", 457.080, 102.840], ["M9", 457.080, 108.840], ["M9", 463.480, 96.840], ["M9", 463.480, 102.840], ["M9", 463.480, 108.840], ["M9", 450.680, 135.240], ["M9", 450.680, 141.240], ["M9", 450.680, 147.240], ["M9", 457.080, 135.240], ["M9", 457.080, 141.240], ["M9", 457.080, 147.240], ["M9", 463.480, 135.240], ["M9", 463.480, 141.240], ["M9", 463.480, 147.240], ["M9", 450.680, 173.640], ["M9", 450.680, 179.640], ["M9", 450.680, 185.640], ["M9", 457.080, 173.640], ["M9", 457.080, 179.640], ["M9", 457.080, 185.640], ["M9", 463.480, 173.640], ["M9", 463.480, 179.640], ["M9", 463.480, 185.640], ["M9", 450.680, 212.040], ["M9", 450.680, 218.040], ["M9", 450.680, 224.040], ["M9", 457.080, 212.040], ["M9", 457.080, 218.040], ["M9", 457.080, 224.040], ["M9", 463.480, 212.040], ["M9", 463.480, 218.040], ["M9", 463.480, 224.040]]
