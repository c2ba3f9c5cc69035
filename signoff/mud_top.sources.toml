# Top level feed points, written by scripts/bump_sources.tcl from the top floorplan

[power]
sources.VDD = [
    ["M9", 23.700, 21.880],
    ["M9", 23.700, 25.880],
    ["M9", 23.700, 29.880],
    ["M9", 17.500, 21.880],
    ["M9", 17.500, 25.880],
    ["M9", 17.500, 29.880],
    ["M9", 11.300, 21.880],
    ["M9", 11.300, 25.880],
    ["M9", 11.300, 29.880],
    ["M9", 23.700, 121.880],
    ["M9", 23.700, 125.880],
    ["M9", 23.700, 129.880],
    ["M9", 17.500, 121.880],
    ["M9", 17.500, 125.880],
    ["M9", 17.500, 129.880],
    ["M9", 11.300, 121.880],
    ["M9", 11.300, 125.880],
    ["M9", 11.300, 129.880],
    ["M9", 23.700, 221.880],
    ["M9", 23.700, 225.880],
    ["M9", 23.700, 229.880],
    ["M9", 17.500, 221.880],
    ["M9", 17.500, 225.880],
    ["M9", 17.500, 229.880],
    ["M9", 11.300, 221.880],
    ["M9", 11.300, 225.880],
    ["M9", 11.300, 229.880],
    ["M9", 23.700, 321.880],
    ["M9", 23.700, 325.880],
    ["M9", 23.700, 329.880],
    ["M9", 17.500, 321.880],
    ["M9", 17.500, 325.880],
    ["M9", 17.500, 329.880],
    ["M9", 11.300, 321.880],
    ["M9", 11.300, 325.880],
    ["M9", 11.300, 329.880],
    ["M9", 73.300, 71.880],
    ["M9", 73.300, 75.880],
    ["M9", 73.300, 79.880],
    ["M9", 67.100, 71.880],
    ["M9", 67.100, 75.880],
    ["M9", 67.100, 79.880],
    ["M9", 60.900, 71.880],
    ["M9", 60.900, 75.880],
    ["M9", 60.900, 79.880],
    ["M9", 73.300, 171.880],
    ["M9", 73.300, 175.880],
    ["M9", 73.300, 179.880],
    ["M9", 67.100, 171.880],
    ["M9", 67.100, 175.880],
    ["M9", 67.100, 179.880],
    ["M9", 60.900, 171.880],
    ["M9", 60.900, 175.880],
    ["M9", 60.900, 179.880],
    ["M9", 73.300, 271.880],
    ["M9", 73.300, 275.880],
    ["M9", 73.300, 279.880],
    ["M9", 67.100, 271.880],
    ["M9", 67.100, 275.880],
    ["M9", 67.100, 279.880],
    ["M9", 60.900, 271.880],
    ["M9", 60.900, 275.880],
    ["M9", 60.900, 279.880],
    ["M9", 73.300, 371.880],
    ["M9", 73.300, 375.880],
    ["M9", 73.300, 379.880],
    ["M9", 67.100, 371.880],
    ["M9", 67.100, 375.880],
    ["M9", 67.100, 379.880],
    ["M9", 60.900, 371.880],
    ["M9", 60.900, 375.880],
    ["M9", 60.900, 379.880],
    ["M9", 122.900, 21.880],
    ["M9", 122.900, 25.880],
    ["M9", 122.900, 29.880],
    ["M9", 116.700, 21.880],
    ["M9", 116.700, 25.880],
    ["M9", 116.700, 29.880],
    ["M9", 110.500, 21.880],
    ["M9", 110.500, 25.880],
    ["M9", 110.500, 29.880],
    ["M9", 122.900, 121.880],
    ["M9", 122.900, 125.880],
    ["M9", 122.900, 129.880],
    ["M9", 116.700, 121.880],
    ["M9", 116.700, 125.880],
    ["M9", 116.700, 129.880],
    ["M9", 110.500, 121.880],
    ["M9", 110.500, 125.880],
    ["M9", 110.500, 129.880],
    ["M9", 122.900, 221.880],
    ["M9", 122.900, 225.880],
    ["M9", 122.900, 229.880],
    ["M9", 116.700, 221.880],
    ["M9", 116.700, 225.880],
    ["M9", 116.700, 229.880],
    ["M9", 110.500, 221.880],
    ["M9", 110.500, 225.880],
    ["M9", 110.500, 229.880],
    ["M9", 122.900, 321.880],
    ["M9", 122.900, 325.880],
    ["M9", 122.900, 329.880],
    ["M9", 116.700, 321.880],
    ["M9", 116.700, 325.880],
    ["M9", 116.700, 329.880],
    ["M9", 110.500, 321.880],
    ["M9", 110.500, 325.880],
    ["M9", 110.500, 329.880],
    ["M9", 172.500, 71.880],
    ["M9", 172.500, 75.880],
    ["M9", 172.500, 79.880],
    ["M9", 166.300, 71.880],
    ["M9", 166.300, 75.880],
    ["M9", 166.300, 79.880],
    ["M9", 172.500, 171.880],
    ["M9", 172.500, 175.880],
    ["M9", 172.500, 179.880],
    ["M9", 166.300, 171.880],
    ["M9", 166.300, 175.880],
    ["M9", 166.300, 179.880],
    ["M9", 172.500, 271.880],
    ["M9", 172.500, 275.880],
    ["M9", 172.500, 279.880],
    ["M9", 166.300, 271.880],
    ["M9", 166.300, 275.880],
    ["M9", 166.300, 279.880],
    ["M9", 172.500, 371.880],
    ["M9", 172.500, 375.880],
    ["M9", 172.500, 379.880],
    ["M9", 166.300, 371.880],
    ["M9", 166.300, 375.880],
    ["M9", 166.300, 379.880],
    ["M9", 222.100, 21.880],
    ["M9", 222.100, 25.880],
    ["M9", 222.100, 29.880],
    ["M9", 215.900, 21.880],
    ["M9", 215.900, 25.880],
    ["M9", 215.900, 29.880],
    ["M9", 222.100, 121.880],
    ["M9", 222.100, 125.880],
    ["M9", 222.100, 129.880],
    ["M9", 215.900, 121.880],
    ["M9", 215.900, 125.880],
    ["M9", 215.900, 129.880],
    ["M9", 222.100, 221.880],
    ["M9", 222.100, 225.880],
    ["M9", 222.100, 229.880],
    ["M9", 215.900, 221.880],
    ["M9", 215.900, 225.880],
    ["M9", 215.900, 229.880],
    ["M9", 222.100, 321.880],
    ["M9", 222.100, 325.880],
    ["M9", 222.100, 329.880],
    ["M9", 215.900, 321.880],
    ["M9", 215.900, 325.880],
    ["M9", 215.900, 329.880],
    ["M9", 271.700, 71.880],
    ["M9", 271.700, 75.880],
    ["M9", 271.700, 79.880],
    ["M9", 265.500, 71.880],
    ["M9", 265.500, 75.880],
    ["M9", 265.500, 79.880],
    ["M9", 271.700, 171.880],
    ["M9", 271.700, 175.880],
    ["M9", 271.700, 179.880],
    ["M9", 265.500, 171.880],
    ["M9", 265.500, 175.880],
    ["M9", 265.500, 179.880],
    ["M9", 271.700, 271.880],
    ["M9", 271.700, 275.880],
    ["M9", 271.700, 279.880],
    ["M9", 265.500, 271.880],
    ["M9", 265.500, 275.880],
    ["M9", 265.500, 279.880],
    ["M9", 271.700, 371.880],
    ["M9", 271.700, 375.880],
    ["M9", 271.700, 379.880],
    ["M9", 265.500, 371.880],
    ["M9", 265.500, 375.880],
    ["M9", 265.500, 379.880],
    ["M9", 321.300, 21.880],
    ["M9", 321.300, 25.880],
    ["M9", 321.300, 29.880],
    ["M9", 315.100, 21.880],
    ["M9", 315.100, 25.880],
    ["M9", 315.100, 29.880],
    ["M9", 321.300, 121.880],
    ["M9", 321.300, 125.880],
    ["M9", 321.300, 129.880],
    ["M9", 315.100, 121.880],
    ["M9", 315.100, 125.880],
    ["M9", 315.100, 129.880],
    ["M9", 321.300, 221.880],
    ["M9", 321.300, 225.880],
    ["M9", 321.300, 229.880],
    ["M9", 315.100, 221.880],
    ["M9", 315.100, 225.880],
    ["M9", 315.100, 229.880],
    ["M9", 321.300, 321.880],
    ["M9", 321.300, 325.880],
    ["M9", 321.300, 329.880],
    ["M9", 315.100, 321.880],
    ["M9", 315.100, 325.880],
    ["M9", 315.100, 329.880],
    ["M9", 370.900, 71.880],
    ["M9", 370.900, 75.880],
    ["M9", 370.900, 79.880],
    ["M9", 364.700, 71.880],
    ["M9", 364.700, 75.880],
    ["M9", 364.700, 79.880],
    ["M9", 370.900, 171.880],
    ["M9", 370.900, 175.880],
    ["M9", 370.900, 179.880],
    ["M9", 364.700, 171.880],
    ["M9", 364.700, 175.880],
    ["M9", 364.700, 179.880],
    ["M9", 370.900, 271.880],
    ["M9", 370.900, 275.880],
    ["M9", 370.900, 279.880],
    ["M9", 364.700, 271.880],
    ["M9", 364.700, 275.880],
    ["M9", 364.700, 279.880],
    ["M9", 370.900, 371.880],
    ["M9", 370.900, 375.880],
    ["M9", 370.900, 379.880],
    ["M9", 364.700, 371.880],
    ["M9", 364.700, 375.880],
    ["M9", 364.700, 379.880],
    ["M9", 420.500, 21.880],
    ["M9", 420.500, 25.880],
    ["M9", 420.500, 29.880],
    ["M9", 414.300, 21.880],
    ["M9", 414.300, 25.880],
    ["M9", 414.300, 29.880],
    ["M9", 420.500, 121.880],
    ["M9", 420.500, 125.880],
    ["M9", 420.500, 129.880],
    ["M9", 414.300, 121.880],
    ["M9", 414.300, 125.880],
    ["M9", 414.300, 129.880],
    ["M9", 420.500, 221.880],
    ["M9", 420.500, 225.880],
    ["M9", 420.500, 229.880],
    ["M9", 414.300, 221.880],
    ["M9", 414.300, 225.880],
    ["M9", 414.300, 229.880],
    ["M9", 420.500, 321.880],
    ["M9", 420.500, 325.880],
    ["M9", 420.500, 329.880],
    ["M9", 414.300, 321.880],
    ["M9", 414.300, 325.880],
    ["M9", 414.300, 329.880],
    ["M9", 470.100, 71.880],
    ["M9", 470.100, 75.880],
    ["M9", 470.100, 79.880],
    ["M9", 463.900, 71.880],
    ["M9", 463.900, 75.880],
    ["M9", 463.900, 79.880],
    ["M9", 470.100, 171.880],
    ["M9", 470.100, 175.880],
    ["M9", 470.100, 179.880],
    ["M9", 463.900, 171.880],
    ["M9", 463.900, 175.880],
    ["M9", 463.900, 179.880],
    ["M9", 470.100, 271.880],
    ["M9", 470.100, 275.880],
    ["M9", 470.100, 279.880],
    ["M9", 463.900, 271.880],
    ["M9", 463.900, 275.880],
    ["M9", 463.900, 279.880],
    ["M9", 470.100, 371.880],
    ["M9", 470.100, 375.880],
    ["M9", 470.100, 379.880],
    ["M9", 463.900, 371.880],
    ["M9", 463.900, 375.880],
    ["M9", 463.900, 379.880],
    ["M9", 525.900, 21.880],
    ["M9", 525.900, 25.880],
    ["M9", 525.900, 29.880],
    ["M9", 519.700, 21.880],
    ["M9", 519.700, 25.880],
    ["M9", 519.700, 29.880],
    ["M9", 513.500, 21.880],
    ["M9", 513.500, 25.880],
    ["M9", 513.500, 29.880],
    ["M9", 525.900, 121.880],
    ["M9", 525.900, 125.880],
    ["M9", 525.900, 129.880],
    ["M9", 519.700, 121.880],
    ["M9", 519.700, 125.880],
    ["M9", 519.700, 129.880],
    ["M9", 513.500, 121.880],
    ["M9", 513.500, 125.880],
    ["M9", 513.500, 129.880],
    ["M9", 525.900, 221.880],
    ["M9", 525.900, 225.880],
    ["M9", 525.900, 229.880],
    ["M9", 519.700, 221.880],
    ["M9", 519.700, 225.880],
    ["M9", 519.700, 229.880],
    ["M9", 513.500, 221.880],
    ["M9", 513.500, 225.880],
    ["M9", 513.500, 229.880],
    ["M9", 525.900, 321.880],
    ["M9", 525.900, 325.880],
    ["M9", 525.900, 329.880],
    ["M9", 519.700, 321.880],
    ["M9", 519.700, 325.880],
    ["M9", 519.700, 329.880],
    ["M9", 513.500, 321.880],
    ["M9", 513.500, 325.880],
    ["M9", 513.500, 329.880],
    ["M9", 575.500, 71.880],
    ["M9", 575.500, 75.880],
    ["M9", 575.500, 79.880],
    ["M9", 569.300, 71.880],
    ["M9", 569.300, 75.880],
    ["M9", 569.300, 79.880],
    ["M9", 563.100, 71.880],
    ["M9", 563.100, 75.880],
    ["M9", 563.100, 79.880],
    ["M9", 575.500, 171.880],
    ["M9", 575.500, 175.880],
    ["M9", 575.500, 179.880],
    ["M9", 569.300, 171.880],
    ["M9", 569.300, 175.880],
    ["M9", 569.300, 179.880],
    ["M9", 563.100, 171.880],
    ["M9", 563.100, 175.880],
    ["M9", 563.100, 179.880],
    ["M9", 575.500, 271.880],
    ["M9", 575.500, 275.880],
    ["M9", 575.500, 279.880],
    ["M9", 569.300, 271.880],
    ["M9", 569.300, 275.880],
    ["M9", 569.300, 279.880],
    ["M9", 563.100, 271.880],
    ["M9", 563.100, 275.880],
    ["M9", 563.100, 279.880],
    ["M9", 575.500, 371.880],
    ["M9", 575.500, 375.880],
    ["M9", 575.500, 379.880],
    ["M9", 569.300, 371.880],
    ["M9", 569.300, 375.880],
    ["M9", 569.300, 379.880],
    ["M9", 563.100, 371.880],
    ["M9", 563.100, 375.880],
    ["M9", 563.100, 379.880],
    ["M9", 625.100, 21.880],
    ["M9", 625.100, 25.880],
    ["M9", 625.100, 29.880],
    ["M9", 618.900, 21.880],
    ["M9", 618.900, 25.880],
    ["M9", 618.900, 29.880],
    ["M9", 612.700, 21.880],
    ["M9", 612.700, 25.880],
    ["M9", 612.700, 29.880],
    ["M9", 625.100, 121.880],
    ["M9", 625.100, 125.880],
    ["M9", 625.100, 129.880],
    ["M9", 618.900, 121.880],
    ["M9", 618.900, 125.880],
    ["M9", 618.900, 129.880],
    ["M9", 612.700, 121.880],
    ["M9", 612.700, 125.880],
    ["M9", 612.700, 129.880],
    ["M9", 625.100, 221.880],
    ["M9", 625.100, 225.880],
    ["M9", 625.100, 229.880],
    ["M9", 618.900, 221.880],
    ["M9", 618.900, 225.880],
    ["M9", 618.900, 229.880],
    ["M9", 612.700, 221.880],
    ["M9", 612.700, 225.880],
    ["M9", 612.700, 229.880],
    ["M9", 625.100, 321.880],
    ["M9", 625.100, 325.880],
    ["M9", 625.100, 329.880],
    ["M9", 618.900, 321.880],
    ["M9", 618.900, 325.880],
    ["M9", 618.900, 329.880],
    ["M9", 612.700, 321.880],
    ["M9", 612.700, 325.880],
    ["M9", 612.700, 329.880]
]
sources.VSS = [
    ["M9", 20.600, 71.880],
    ["M9", 20.600, 75.880],
    ["M9", 20.600, 79.880],
    ["M9", 14.400, 71.880],
    ["M9", 14.400, 75.880],
    ["M9", 14.400, 79.880],
    ["M9", 20.600, 171.880],
    ["M9", 20.600, 175.880],
    ["M9", 20.600, 179.880],
    ["M9", 14.400, 171.880],
    ["M9", 14.400, 175.880],
    ["M9", 14.400, 179.880],
    ["M9", 20.600, 271.880],
    ["M9", 20.600, 275.880],
    ["M9", 20.600, 279.880],
    ["M9", 14.400, 271.880],
    ["M9", 14.400, 275.880],
    ["M9", 14.400, 279.880],
    ["M9", 20.600, 371.880],
    ["M9", 20.600, 375.880],
    ["M9", 20.600, 379.880],
    ["M9", 14.400, 371.880],
    ["M9", 14.400, 375.880],
    ["M9", 14.400, 379.880],
    ["M9", 70.200, 21.880],
    ["M9", 70.200, 25.880],
    ["M9", 70.200, 29.880],
    ["M9", 64.000, 21.880],
    ["M9", 64.000, 25.880],
    ["M9", 64.000, 29.880],
    ["M9", 70.200, 121.880],
    ["M9", 70.200, 125.880],
    ["M9", 70.200, 129.880],
    ["M9", 64.000, 121.880],
    ["M9", 64.000, 125.880],
    ["M9", 64.000, 129.880],
    ["M9", 70.200, 221.880],
    ["M9", 70.200, 225.880],
    ["M9", 70.200, 229.880],
    ["M9", 64.000, 221.880],
    ["M9", 64.000, 225.880],
    ["M9", 64.000, 229.880],
    ["M9", 70.200, 321.880],
    ["M9", 70.200, 325.880],
    ["M9", 70.200, 329.880],
    ["M9", 64.000, 321.880],
    ["M9", 64.000, 325.880],
    ["M9", 64.000, 329.880],
    ["M9", 126.000, 71.880],
    ["M9", 126.000, 75.880],
    ["M9", 126.000, 79.880],
    ["M9", 119.800, 71.880],
    ["M9", 119.800, 75.880],
    ["M9", 119.800, 79.880],
    ["M9", 113.600, 71.880],
    ["M9", 113.600, 75.880],
    ["M9", 113.600, 79.880],
    ["M9", 126.000, 171.880],
    ["M9", 126.000, 175.880],
    ["M9", 126.000, 179.880],
    ["M9", 119.800, 171.880],
    ["M9", 119.800, 175.880],
    ["M9", 119.800, 179.880],
    ["M9", 113.600, 171.880],
    ["M9", 113.600, 175.880],
    ["M9", 113.600, 179.880],
    ["M9", 126.000, 271.880],
    ["M9", 126.000, 275.880],
    ["M9", 126.000, 279.880],
    ["M9", 119.800, 271.880],
    ["M9", 119.800, 275.880],
    ["M9", 119.800, 279.880],
    ["M9", 113.600, 271.880],
    ["M9", 113.600, 275.880],
    ["M9", 113.600, 279.880],
    ["M9", 126.000, 371.880],
    ["M9", 126.000, 375.880],
    ["M9", 126.000, 379.880],
    ["M9", 119.800, 371.880],
    ["M9", 119.800, 375.880],
    ["M9", 119.800, 379.880],
    ["M9", 113.600, 371.880],
    ["M9", 113.600, 375.880],
    ["M9", 113.600, 379.880],
    ["M9", 175.600, 21.880],
    ["M9", 175.600, 25.880],
    ["M9", 175.600, 29.880],
    ["M9", 169.400, 21.880],
    ["M9", 169.400, 25.880],
    ["M9", 169.400, 29.880],
    ["M9", 163.200, 21.880],
    ["M9", 163.200, 25.880],
    ["M9", 163.200, 29.880],
    ["M9", 175.600, 121.880],
    ["M9", 175.600, 125.880],
    ["M9", 175.600, 129.880],
    ["M9", 169.400, 121.880],
    ["M9", 169.400, 125.880],
    ["M9", 169.400, 129.880],
    ["M9", 163.200, 121.880],
    ["M9", 163.200, 125.880],
    ["M9", 163.200, 129.880],
    ["M9", 175.600, 221.880],
    ["M9", 175.600, 225.880],
    ["M9", 175.600, 229.880],
    ["M9", 169.400, 221.880],
    ["M9", 169.400, 225.880],
    ["M9", 169.400, 229.880],
    ["M9", 163.200, 221.880],
    ["M9", 163.200, 225.880],
    ["M9", 163.200, 229.880],
    ["M9", 175.600, 321.880],
    ["M9", 175.600, 325.880],
    ["M9", 175.600, 329.880],
    ["M9", 169.400, 321.880],
    ["M9", 169.400, 325.880],
    ["M9", 169.400, 329.880],
    ["M9", 163.200, 321.880],
    ["M9", 163.200, 325.880],
    ["M9", 163.200, 329.880],
    ["M9", 225.200, 71.880],
    ["M9", 225.200, 75.880],
    ["M9", 225.200, 79.880],
    ["M9", 219.000, 71.880],
    ["M9", 219.000, 75.880],
    ["M9", 219.000, 79.880],
    ["M9", 212.800, 71.880],
    ["M9", 212.800, 75.880],
    ["M9", 212.800, 79.880],
    ["M9", 225.200, 171.880],
    ["M9", 225.200, 175.880],
    ["M9", 225.200, 179.880],
    ["M9", 219.000, 171.880],
    ["M9", 219.000, 175.880],
    ["M9", 219.000, 179.880],
    ["M9", 212.800, 171.880],
    ["M9", 212.800, 175.880],
    ["M9", 212.800, 179.880],
    ["M9", 225.200, 271.880],
    ["M9", 225.200, 275.880],
    ["M9", 225.200, 279.880],
    ["M9", 219.000, 271.880],
    ["M9", 219.000, 275.880],
    ["M9", 219.000, 279.880],
    ["M9", 212.800, 271.880],
    ["M9", 212.800, 275.880],
    ["M9", 212.800, 279.880],
    ["M9", 225.200, 371.880],
    ["M9", 225.200, 375.880],
    ["M9", 225.200, 379.880],
    ["M9", 219.000, 371.880],
    ["M9", 219.000, 375.880],
    ["M9", 219.000, 379.880],
    ["M9", 212.800, 371.880],
    ["M9", 212.800, 375.880],
    ["M9", 212.800, 379.880],
    ["M9", 274.800, 21.880],
    ["M9", 274.800, 25.880],
    ["M9", 274.800, 29.880],
    ["M9", 268.600, 21.880],
    ["M9", 268.600, 25.880],
    ["M9", 268.600, 29.880],
    ["M9", 262.400, 21.880],
    ["M9", 262.400, 25.880],
    ["M9", 262.400, 29.880],
    ["M9", 274.800, 121.880],
    ["M9", 274.800, 125.880],
    ["M9", 274.800, 129.880],
    ["M9", 268.600, 121.880],
    ["M9", 268.600, 125.880],
    ["M9", 268.600, 129.880],
    ["M9", 262.400, 121.880],
    ["M9", 262.400, 125.880],
    ["M9", 262.400, 129.880],
    ["M9", 274.800, 221.880],
    ["M9", 274.800, 225.880],
    ["M9", 274.800, 229.880],
    ["M9", 268.600, 221.880],
    ["M9", 268.600, 225.880],
    ["M9", 268.600, 229.880],
    ["M9", 262.400, 221.880],
    ["M9", 262.400, 225.880],
    ["M9", 262.400, 229.880],
    ["M9", 274.800, 321.880],
    ["M9", 274.800, 325.880],
    ["M9", 274.800, 329.880],
    ["M9", 268.600, 321.880],
    ["M9", 268.600, 325.880],
    ["M9", 268.600, 329.880],
    ["M9", 262.400, 321.880],
    ["M9", 262.400, 325.880],
    ["M9", 262.400, 329.880],
    ["M9", 324.400, 71.880],
    ["M9", 324.400, 75.880],
    ["M9", 324.400, 79.880],
    ["M9", 318.200, 71.880],
    ["M9", 318.200, 75.880],
    ["M9", 318.200, 79.880],
    ["M9", 312.000, 71.880],
    ["M9", 312.000, 75.880],
    ["M9", 312.000, 79.880],
    ["M9", 324.400, 171.880],
    ["M9", 324.400, 175.880],
    ["M9", 324.400, 179.880],
    ["M9", 318.200, 171.880],
    ["M9", 318.200, 175.880],
    ["M9", 318.200, 179.880],
    ["M9", 312.000, 171.880],
    ["M9", 312.000, 175.880],
    ["M9", 312.000, 179.880],
    ["M9", 324.400, 271.880],
    ["M9", 324.400, 275.880],
    ["M9", 324.400, 279.880],
    ["M9", 318.200, 271.880],
    ["M9", 318.200, 275.880],
    ["M9", 318.200, 279.880],
    ["M9", 312.000, 271.880],
    ["M9", 312.000, 275.880],
    ["M9", 312.000, 279.880],
    ["M9", 374.000, 21.880],
    ["M9", 374.000, 25.880],
    ["M9", 374.000, 29.880],
    ["M9", 367.800, 21.880],
    ["M9", 367.800, 25.880],
    ["M9", 367.800, 29.880],
    ["M9", 361.600, 21.880],
    ["M9", 361.600, 25.880],
    ["M9", 361.600, 29.880],
    ["M9", 374.000, 121.880],
    ["M9", 374.000, 125.880],
    ["M9", 374.000, 129.880],
    ["M9", 367.800, 121.880],
    ["M9", 367.800, 125.880],
    ["M9", 367.800, 129.880],
    ["M9", 361.600, 121.880],
    ["M9", 361.600, 125.880],
    ["M9", 361.600, 129.880],
    ["M9", 374.000, 221.880],
    ["M9", 374.000, 225.880],
    ["M9", 374.000, 229.880],
    ["M9", 367.800, 221.880],
    ["M9", 367.800, 225.880],
    ["M9", 367.800, 229.880],
    ["M9", 361.600, 221.880],
    ["M9", 361.600, 225.880],
    ["M9", 361.600, 229.880],
    ["M9", 374.000, 321.880],
    ["M9", 374.000, 325.880],
    ["M9", 374.000, 329.880],
    ["M9", 367.800, 321.880],
    ["M9", 367.800, 325.880],
    ["M9", 367.800, 329.880],
    ["M9", 361.600, 321.880],
    ["M9", 361.600, 325.880],
    ["M9", 361.600, 329.880],
    ["M9", 423.600, 71.880],
    ["M9", 423.600, 75.880],
    ["M9", 423.600, 79.880],
    ["M9", 417.400, 71.880],
    ["M9", 417.400, 75.880],
    ["M9", 417.400, 79.880],
    ["M9", 411.200, 71.880],
    ["M9", 411.200, 75.880],
    ["M9", 411.200, 79.880],
    ["M9", 423.600, 171.880],
    ["M9", 423.600, 175.880],
    ["M9", 423.600, 179.880],
    ["M9", 417.400, 171.880],
    ["M9", 417.400, 175.880],
    ["M9", 417.400, 179.880],
    ["M9", 411.200, 171.880],
    ["M9", 411.200, 175.880],
    ["M9", 411.200, 179.880],
    ["M9", 423.600, 271.880],
    ["M9", 423.600, 275.880],
    ["M9", 423.600, 279.880],
    ["M9", 417.400, 271.880],
    ["M9", 417.400, 275.880],
    ["M9", 417.400, 279.880],
    ["M9", 411.200, 271.880],
    ["M9", 411.200, 275.880],
    ["M9", 411.200, 279.880],
    ["M9", 423.600, 371.880],
    ["M9", 423.600, 375.880],
    ["M9", 423.600, 379.880],
    ["M9", 417.400, 371.880],
    ["M9", 417.400, 375.880],
    ["M9", 417.400, 379.880],
    ["M9", 411.200, 371.880],
    ["M9", 411.200, 375.880],
    ["M9", 411.200, 379.880],
    ["M9", 473.200, 21.880],
    ["M9", 473.200, 25.880],
    ["M9", 473.200, 29.880],
    ["M9", 467.000, 21.880],
    ["M9", 467.000, 25.880],
    ["M9", 467.000, 29.880],
    ["M9", 460.800, 21.880],
    ["M9", 460.800, 25.880],
    ["M9", 460.800, 29.880],
    ["M9", 473.200, 121.880],
    ["M9", 473.200, 125.880],
    ["M9", 473.200, 129.880],
    ["M9", 467.000, 121.880],
    ["M9", 467.000, 125.880],
    ["M9", 467.000, 129.880],
    ["M9", 460.800, 121.880],
    ["M9", 460.800, 125.880],
    ["M9", 460.800, 129.880],
    ["M9", 473.200, 221.880],
    ["M9", 473.200, 225.880],
    ["M9", 473.200, 229.880],
    ["M9", 467.000, 221.880],
    ["M9", 467.000, 225.880],
    ["M9", 467.000, 229.880],
    ["M9", 460.800, 221.880],
    ["M9", 460.800, 225.880],
    ["M9", 460.800, 229.880],
    ["M9", 473.200, 321.880],
    ["M9", 473.200, 325.880],
    ["M9", 473.200, 329.880],
    ["M9", 467.000, 321.880],
    ["M9", 467.000, 325.880],
    ["M9", 467.000, 329.880],
    ["M9", 460.800, 321.880],
    ["M9", 460.800, 325.880],
    ["M9", 460.800, 329.880],
    ["M9", 522.800, 71.880],
    ["M9", 522.800, 75.880],
    ["M9", 522.800, 79.880],
    ["M9", 516.600, 71.880],
    ["M9", 516.600, 75.880],
    ["M9", 516.600, 79.880],
    ["M9", 510.400, 71.880],
    ["M9", 510.400, 75.880],
    ["M9", 510.400, 79.880],
    ["M9", 522.800, 171.880],
    ["M9", 522.800, 175.880],
    ["M9", 522.800, 179.880],
    ["M9", 516.600, 171.880],
    ["M9", 516.600, 175.880],
    ["M9", 516.600, 179.880],
    ["M9", 510.400, 171.880],
    ["M9", 510.400, 175.880],
    ["M9", 510.400, 179.880],
    ["M9", 522.800, 271.880],
    ["M9", 522.800, 275.880],
    ["M9", 522.800, 279.880],
    ["M9", 516.600, 271.880],
    ["M9", 516.600, 275.880],
    ["M9", 516.600, 279.880],
    ["M9", 510.400, 271.880],
    ["M9", 510.400, 275.880],
    ["M9", 510.400, 279.880],
    ["M9", 522.800, 371.880],
    ["M9", 522.800, 375.880],
    ["M9", 522.800, 379.880],
    ["M9", 516.600, 371.880],
    ["M9", 516.600, 375.880],
    ["M9", 516.600, 379.880],
    ["M9", 510.400, 371.880],
    ["M9", 510.400, 375.880],
    ["M9", 510.400, 379.880],
    ["M9", 572.400, 21.880],
    ["M9", 572.400, 25.880],
    ["M9", 572.400, 29.880],
    ["M9", 566.200, 21.880],
    ["M9", 566.200, 25.880],
    ["M9", 566.200, 29.880],
    ["M9", 572.400, 121.880],
    ["M9", 572.400, 125.880],
    ["M9", 572.400, 129.880],
    ["M9", 566.200, 121.880],
    ["M9", 566.200, 125.880],
    ["M9", 566.200, 129.880],
    ["M9", 572.400, 221.880],
    ["M9", 572.400, 225.880],
    ["M9", 572.400, 229.880],
    ["M9", 566.200, 221.880],
    ["M9", 566.200, 225.880],
    ["M9", 566.200, 229.880],
    ["M9", 572.400, 321.880],
    ["M9", 572.400, 325.880],
    ["M9", 572.400, 329.880],
    ["M9", 566.200, 321.880],
    ["M9", 566.200, 325.880],
    ["M9", 566.200, 329.880],
    ["M9", 622.000, 71.880],
    ["M9", 622.000, 75.880],
    ["M9", 622.000, 79.880],
    ["M9", 615.800, 71.880],
    ["M9", 615.800, 75.880],
    ["M9", 615.800, 79.880],
    ["M9", 622.000, 171.880],
    ["M9", 622.000, 175.880],
    ["M9", 622.000, 179.880],
    ["M9", 615.800, 171.880],
    ["M9", 615.800, 175.880],
    ["M9", 615.800, 179.880],
    ["M9", 622.000, 271.880],
    ["M9", 622.000, 275.880],
    ["M9", 622.000, 279.880],
    ["M9", 615.800, 271.880],
    ["M9", 615.800, 275.880],
    ["M9", 615.800, 279.880],
    ["M9", 622.000, 371.880],
    ["M9", 622.000, 375.880],
    ["M9", 622.000, 379.880],
    ["M9", 615.800, 371.880],
    ["M9", 615.800, 375.880],
    ["M9", 615.800, 379.880]
]
