[power]
sources.VDD = [
    ["M9", 22.830, 25.000],
    ["M9", 72.830, 25.000],
    ["M9", 122.830, 25.000],
    ["M9", 172.830, 25.000],
    ["M9", 222.830, 25.000],
    ["M9", 272.830, 25.000],
    ["M9", 322.830, 25.000],
    ["M9", 372.830, 25.000],
    ["M9", 422.830, 25.000],
    ["M9", 472.830, 25.000],
    ["M9", 522.830, 25.000],
    ["M9", 572.830, 25.000],
    ["M9", 622.830, 25.000],
    ["M9", 672.830, 25.000],
    ["M9", 22.830, 75.000],
    ["M9", 72.830, 75.000],
    ["M9", 122.830, 75.000],
    ["M9", 172.830, 75.000],
    ["M9", 222.830, 75.000],
    ["M9", 272.830, 75.000],
    ["M9", 322.830, 75.000],
    ["M9", 372.830, 75.000],
    ["M9", 422.830, 75.000],
    ["M9", 472.830, 75.000],
    ["M9", 522.830, 75.000],
    ["M9", 572.830, 75.000],
    ["M9", 622.830, 75.000],
    ["M9", 672.830, 75.000],
    ["M9", 22.830, 125.000],
    ["M9", 72.830, 125.000],
    ["M9", 122.830, 125.000],
    ["M9", 172.830, 125.000],
    ["M9", 222.830, 125.000],
    ["M9", 272.830, 125.000],
    ["M9", 322.830, 125.000],
    ["M9", 372.830, 125.000],
    ["M9", 422.830, 125.000],
    ["M9", 472.830, 125.000],
    ["M9", 522.830, 125.000],
    ["M9", 572.830, 125.000],
    ["M9", 622.830, 125.000],
    ["M9", 672.830, 125.000],
    ["M9", 22.830, 175.000],
    ["M9", 72.830, 175.000],
    ["M9", 122.830, 175.000],
    ["M9", 172.830, 175.000],
    ["M9", 222.830, 175.000],
    ["M9", 272.830, 175.000],
    ["M9", 322.830, 175.000],
    ["M9", 372.830, 175.000],
    ["M9", 422.830, 175.000],
    ["M9", 472.830, 175.000],
    ["M9", 522.830, 175.000],
    ["M9", 572.830, 175.000],
    ["M9", 622.830, 175.000],
    ["M9", 672.830, 175.000],
    ["M9", 22.830, 225.000],
    ["M9", 72.830, 225.000],
    ["M9", 122.830, 225.000],
    ["M9", 172.830, 225.000],
    ["M9", 222.830, 225.000],
    ["M9", 272.830, 225.000],
    ["M9", 322.830, 225.000],
    ["M9", 372.830, 225.000],
    ["M9", 422.830, 225.000],
    ["M9", 472.830, 225.000],
    ["M9", 522.830, 225.000],
    ["M9", 572.830, 225.000],
    ["M9", 622.830, 225.000],
    ["M9", 672.830, 225.000],
]
sources.VSS = [
    ["M9", 54.080, 50.000],
    ["M9", 104.080, 50.000],
    ["M9", 154.080, 50.000],
    ["M9", 204.080, 50.000],
    ["M9", 254.080, 50.000],
    ["M9", 304.080, 50.000],
    ["M9", 354.080, 50.000],
    ["M9", 404.080, 50.000],
    ["M9", 454.080, 50.000],
    ["M9", 504.080, 50.000],
    ["M9", 554.080, 50.000],
    ["M9", 604.080, 50.000],
    ["M9", 654.080, 50.000],
    ["M9", 54.080, 100.000],
    ["M9", 104.080, 100.000],
    ["M9", 154.080, 100.000],
    ["M9", 204.080, 100.000],
    ["M9", 254.080, 100.000],
    ["M9", 304.080, 100.000],
    ["M9", 354.080, 100.000],
    ["M9", 404.080, 100.000],
    ["M9", 454.080, 100.000],
    ["M9", 504.080, 100.000],
    ["M9", 554.080, 100.000],
    ["M9", 604.080, 100.000],
    ["M9", 654.080, 100.000],
    ["M9", 54.080, 150.000],
    ["M9", 104.080, 150.000],
    ["M9", 154.080, 150.000],
    ["M9", 204.080, 150.000],
    ["M9", 254.080, 150.000],
    ["M9", 304.080, 150.000],
    ["M9", 354.080, 150.000],
    ["M9", 404.080, 150.000],
    ["M9", 454.080, 150.000],
    ["M9", 504.080, 150.000],
    ["M9", 554.080, 150.000],
    ["M9", 604.080, 150.000],
    ["M9", 654.080, 150.000],
    ["M9", 54.080, 200.000],
    ["M9", 104.080, 200.000],
    ["M9", 154.080, 200.000],
    ["M9", 204.080, 200.000],
    ["M9", 254.080, 200.000],
    ["M9", 304.080, 200.000],
    ["M9", 354.080, 200.000],
    ["M9", 404.080, 200.000],
    ["M9", 454.080, 200.000],
    ["M9", 504.080, 200.000],
    ["M9", 554.080, 200.000],
    ["M9", 604.080, 200.000],
    ["M9", 654.080, 200.000],
]
