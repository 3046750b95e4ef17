# Supply feed points of afc_loop for the drop analysis: where the top's M7 straps cross the loop's M6 straps.
# Written by scripts/power_sources.py from the routed layouts; do not edit.
[power]
sources.VDD = [["M6", 5.6920, 1.4370], ["M6", 16.4920, 1.4370], ["M6", 27.2920, 1.4370], ["M6", 38.0920, 1.4370], ["M6", 48.8920, 1.4370], ["M6", 59.6920, 1.4370], ["M6", 70.4920, 1.4370], ["M6", 5.6920, 6.8370], ["M6", 16.4920, 6.8370], ["M6", 27.2920, 6.8370], ["M6", 38.0920, 6.8370], ["M6", 48.8920, 6.8370], ["M6", 59.6920, 6.8370], ["M6", 70.4920, 6.8370], ["M6", 5.6920, 12.2370], ["M6", 16.4920, 12.2370], ["M6", 27.2920, 12.2370], ["M6", 38.0920, 12.2370], ["M6", 48.8920, 12.2370], ["M6", 59.6920, 12.2370], ["M6", 70.4920, 12.2370], ["M6", 5.6920, 17.6370], ["M6", 16.4920, 17.6370], ["M6", 27.2920, 17.6370], ["M6", 38.0920, 17.6370], ["M6", 48.8920, 17.6370], ["M6", 59.6920, 17.6370], ["M6", 70.4920, 17.6370], ["M6", 5.6920, 23.0370], ["M6", 16.4920, 23.0370], ["M6", 27.2920, 23.0370], ["M6", 38.0920, 23.0370], ["M6", 48.8920, 23.0370], ["M6", 59.6920, 23.0370], ["M6", 70.4920, 23.0370], ["M6", 5.6920, 28.4370], ["M6", 16.4920, 28.4370], ["M6", 27.2920, 28.4370], ["M6", 38.0920, 28.4370], ["M6", 48.8920, 28.4370], ["M6", 59.6920, 28.4370], ["M6", 70.4920, 28.4370], ["M6", 5.6920, 33.8370], ["M6", 16.4920, 33.8370], ["M6", 27.2920, 33.8370], ["M6", 38.0920, 33.8370], ["M6", 48.8920, 33.8370], ["M6", 59.6920, 33.8370], ["M6", 70.4920, 33.8370], ["M6", 5.6920, 39.2370], ["M6", 16.4920, 39.2370], ["M6", 27.2920, 39.2370], ["M6", 38.0920, 39.2370], ["M6", 48.8920, 39.2370], ["M6", 59.6920, 39.2370], ["M6", 70.4920, 39.2370], ["M6", 5.6920, 44.6370], ["M6", 16.4920, 44.6370], ["M6", 27.2920, 44.6370], ["M6", 38.0920, 44.6370], ["M6", 48.8920, 44.6370], ["M6", 59.6920, 44.6370], ["M6", 70.4920, 44.6370], ["M6", 5.6920, 50.0370], ["M6", 16.4920, 50.0370], ["M6", 27.2920, 50.0370], ["M6", 38.0920, 50.0370], ["M6", 48.8920, 50.0370], ["M6", 59.6920, 50.0370], ["M6", 70.4920, 50.0370], ["M6", 5.6920, 55.4370], ["M6", 16.4920, 55.4370], ["M6", 27.2920, 55.4370], ["M6", 38.0920, 55.4370], ["M6", 48.8920, 55.4370], ["M6", 59.6920, 55.4370], ["M6", 70.4920, 55.4370], ["M6", 5.6920, 60.8370], ["M6", 16.4920, 60.8370], ["M6", 27.2920, 60.8370], ["M6", 38.0920, 60.8370], ["M6", 48.8920, 60.8370], ["M6", 59.6920, 60.8370], ["M6", 70.4920, 60.8370], ["M6", 5.6920, 66.2370], ["M6", 16.4920, 66.2370], ["M6", 27.2920, 66.2370], ["M6", 38.0920, 66.2370], ["M6", 48.8920, 66.2370], ["M6", 59.6920, 66.2370], ["M6", 70.4920, 66.2370], ["M6", 5.6920, 71.6370], ["M6", 16.4920, 71.6370], ["M6", 27.2920, 71.6370], ["M6", 38.0920, 71.6370], ["M6", 48.8920, 71.6370], ["M6", 59.6920, 71.6370], ["M6", 70.4920, 71.6370], ["M6", 5.6920, 77.0370], ["M6", 16.4920, 77.0370], ["M6", 27.2920, 77.0370], ["M6", 38.0920, 77.0370], ["M6", 48.8920, 77.0370], ["M6", 59.6920, 77.0370], ["M6", 70.4920, 77.0370], ["M6", 5.6920, 82.4370], ["M6", 16.4920, 82.4370], ["M6", 27.2920, 82.4370], ["M6", 38.0920, 82.4370], ["M6", 48.8920, 82.4370], ["M6", 59.6920, 82.4370], ["M6", 70.4920, 82.4370], ["M6", 5.6920, 87.8370], ["M6", 16.4920, 87.8370], ["M6", 27.2920, 87.8370], ["M6", 38.0920, 87.8370], ["M6", 48.8920, 87.8370], ["M6", 59.6920, 87.8370], ["M6", 70.4920, 87.8370], ["M6", 5.6920, 93.2370], ["M6", 16.4920, 93.2370], ["M6", 27.2920, 93.2370], ["M6", 38.0920, 93.2370], ["M6", 48.8920, 93.2370], ["M6", 59.6920, 93.2370], ["M6", 70.4920, 93.2370], ["M6", 5.6920, 98.6370], ["M6", 16.4920, 98.6370], ["M6", 27.2920, 98.6370], ["M6", 38.0920, 98.6370], ["M6", 48.8920, 98.6370], ["M6", 59.6920, 98.6370], ["M6", 70.4920, 98.6370], ["M6", 5.6920, 104.0370], ["M6", 16.4920, 104.0370], ["M6", 27.2920, 104.0370], ["M6", 38.0920, 104.0370], ["M6", 48.8920, 104.0370], ["M6", 59.6920, 104.0370], ["M6", 70.4920, 104.0370], ["M6", 5.6920, 109.4370], ["M6", 16.4920, 109.4370], ["M6", 27.2920, 109.4370], ["M6", 38.0920, 109.4370], ["M6", 48.8920, 109.4370], ["M6", 59.6920, 109.4370], ["M6", 70.4920, 109.4370], ["M6", 5.6920, 114.8370], ["M6", 16.4920, 114.8370], ["M6", 27.2920, 114.8370], ["M6", 38.0920, 114.8370], ["M6", 48.8920, 114.8370], ["M6", 59.6920, 114.8370], ["M6", 70.4920, 114.8370], ["M6", 5.6920, 120.2370], ["M6", 16.4920, 120.2370], ["M6", 27.2920, 120.2370], ["M6", 38.0920, 120.2370], ["M6", 48.8920, 120.2370], ["M6", 59.6920, 120.2370], ["M6", 70.4920, 120.2370], ["M6", 5.6920, 125.6370], ["M6", 16.4920, 125.6370], ["M6", 27.2920, 125.6370], ["M6", 38.0920, 125.6370], ["M6", 48.8920, 125.6370], ["M6", 59.6920, 125.6370], ["M6", 70.4920, 125.6370], ["M6", 5.6920, 131.0370], ["M6", 16.4920, 131.0370], ["M6", 27.2920, 131.0370], ["M6", 38.0920, 131.0370], ["M6", 48.8920, 131.0370], ["M6", 59.6920, 131.0370], ["M6", 70.4920, 131.0370], ["M6", 5.6920, 136.4370], ["M6", 16.4920, 136.4370], ["M6", 27.2920, 136.4370], ["M6", 38.0920, 136.4370], ["M6", 48.8920, 136.4370], ["M6", 59.6920, 136.4370], ["M6", 70.4920, 136.4370], ["M6", 5.6920, 141.8370], ["M6", 16.4920, 141.8370], ["M6", 27.2920, 141.8370], ["M6", 38.0920, 141.8370], ["M6", 48.8920, 141.8370], ["M6", 59.6920, 141.8370], ["M6", 70.4920, 141.8370], ["M6", 5.6920, 147.2370], ["M6", 16.4920, 147.2370], ["M6", 27.2920, 147.2370], ["M6", 38.0920, 147.2370], ["M6", 48.8920, 147.2370], ["M6", 59.6920, 147.2370], ["M6", 70.4920, 147.2370], ["M6", 5.6920, 152.6370], ["M6", 16.4920, 152.6370], ["M6", 27.2920, 152.6370], ["M6", 38.0920, 152.6370], ["M6", 48.8920, 152.6370], ["M6", 59.6920, 152.6370], ["M6", 70.4920, 152.6370], ["M6", 5.6920, 158.0370], ["M6", 16.4920, 158.0370], ["M6", 27.2920, 158.0370], ["M6", 38.0920, 158.0370], ["M6", 48.8920, 158.0370], ["M6", 59.6920, 158.0370], ["M6", 70.4920, 158.0370], ["M6", 5.6920, 163.4370], ["M6", 16.4920, 163.4370], ["M6", 27.2920, 163.4370], ["M6", 38.0920, 163.4370], ["M6", 48.8920, 163.4370], ["M6", 59.6920, 163.4370], ["M6", 70.4920, 163.4370], ["M6", 5.6920, 168.8370], ["M6", 16.4920, 168.8370], ["M6", 27.2920, 168.8370], ["M6", 38.0920, 168.8370], ["M6", 48.8920, 168.8370], ["M6", 59.6920, 168.8370], ["M6", 70.4920, 168.8370], ["M6", 5.6920, 174.2370], ["M6", 16.4920, 174.2370], ["M6", 27.2920, 174.2370], ["M6", 38.0920, 174.2370], ["M6", 48.8920, 174.2370], ["M6", 59.6920, 174.2370], ["M6", 70.4920, 174.2370], ["M6", 5.6920, 179.6370], ["M6", 16.4920, 179.6370], ["M6", 27.2920, 179.6370], ["M6", 38.0920, 179.6370], ["M6", 48.8920, 179.6370], ["M6", 59.6920, 179.6370], ["M6", 70.4920, 179.6370], ["M6", 5.6920, 185.0370], ["M6", 16.4920, 185.0370], ["M6", 27.2920, 185.0370], ["M6", 38.0920, 185.0370], ["M6", 48.8920, 185.0370], ["M6", 59.6920, 185.0370], ["M6", 70.4920, 185.0370], ["M6", 5.6920, 190.4370], ["M6", 16.4920, 190.4370], ["M6", 27.2920, 190.4370], ["M6", 38.0920, 190.4370], ["M6", 48.8920, 190.4370], ["M6", 59.6920, 190.4370], ["M6", 70.4920, 190.4370], ["M6", 5.6920, 195.8370], ["M6", 16.4920, 195.8370], ["M6", 27.2920, 195.8370], ["M6", 38.0920, 195.8370], ["M6", 48.8920, 195.8370], ["M6", 59.6920, 195.8370], ["M6", 70.4920, 195.8370]]
sources.VSS = [["M6", 4.7000, 1.0530], ["M6", 15.5000, 1.0530], ["M6", 26.3000, 1.0530], ["M6", 37.1000, 1.0530], ["M6", 47.9000, 1.0530], ["M6", 58.7000, 1.0530], ["M6", 69.5000, 1.0530], ["M6", 4.7000, 6.4530], ["M6", 15.5000, 6.4530], ["M6", 26.3000, 6.4530], ["M6", 37.1000, 6.4530], ["M6", 47.9000, 6.4530], ["M6", 58.7000, 6.4530], ["M6", 69.5000, 6.4530], ["M6", 4.7000, 11.8530], ["M6", 15.5000, 11.8530], ["M6", 26.3000, 11.8530], ["M6", 37.1000, 11.8530], ["M6", 47.9000, 11.8530], ["M6", 58.7000, 11.8530], ["M6", 69.5000, 11.8530], ["M6", 4.7000, 17.2530], ["M6", 15.5000, 17.2530], ["M6", 26.3000, 17.2530], ["M6", 37.1000, 17.2530], ["M6", 47.9000, 17.2530], ["M6", 58.7000, 17.2530], ["M6", 69.5000, 17.2530], ["M6", 4.7000, 22.6530], ["M6", 15.5000, 22.6530], ["M6", 26.3000, 22.6530], ["M6", 37.1000, 22.6530], ["M6", 47.9000, 22.6530], ["M6", 58.7000, 22.6530], ["M6", 69.5000, 22.6530], ["M6", 4.7000, 28.0530], ["M6", 15.5000, 28.0530], ["M6", 26.3000, 28.0530], ["M6", 37.1000, 28.0530], ["M6", 47.9000, 28.0530], ["M6", 58.7000, 28.0530], ["M6", 69.5000, 28.0530], ["M6", 4.7000, 33.4530], ["M6", 15.5000, 33.4530], ["M6", 26.3000, 33.4530], ["M6", 37.1000, 33.4530], ["M6", 47.9000, 33.4530], ["M6", 58.7000, 33.4530], ["M6", 69.5000, 33.4530], ["M6", 4.7000, 38.8530], ["M6", 15.5000, 38.8530], ["M6", 26.3000, 38.8530], ["M6", 37.1000, 38.8530], ["M6", 47.9000, 38.8530], ["M6", 58.7000, 38.8530], ["M6", 69.5000, 38.8530], ["M6", 4.7000, 44.2530], ["M6", 15.5000, 44.2530], ["M6", 26.3000, 44.2530], ["M6", 37.1000, 44.2530], ["M6", 47.9000, 44.2530], ["M6", 58.7000, 44.2530], ["M6", 69.5000, 44.2530], ["M6", 4.7000, 49.6530], ["M6", 15.5000, 49.6530], ["M6", 26.3000, 49.6530], ["M6", 37.1000, 49.6530], ["M6", 47.9000, 49.6530], ["M6", 58.7000, 49.6530], ["M6", 69.5000, 49.6530], ["M6", 4.7000, 55.0530], ["M6", 15.5000, 55.0530], ["M6", 26.3000, 55.0530], ["M6", 37.1000, 55.0530], ["M6", 47.9000, 55.0530], ["M6", 58.7000, 55.0530], ["M6", 69.5000, 55.0530], ["M6", 4.7000, 60.4530], ["M6", 15.5000, 60.4530], ["M6", 26.3000, 60.4530], ["M6", 37.1000, 60.4530], ["M6", 47.9000, 60.4530], ["M6", 58.7000, 60.4530], ["M6", 69.5000, 60.4530], ["M6", 4.7000, 65.8530], ["M6", 15.5000, 65.8530], ["M6", 26.3000, 65.8530], ["M6", 37.1000, 65.8530], ["M6", 47.9000, 65.8530], ["M6", 58.7000, 65.8530], ["M6", 69.5000, 65.8530], ["M6", 4.7000, 71.2530], ["M6", 15.5000, 71.2530], ["M6", 26.3000, 71.2530], ["M6", 37.1000, 71.2530], ["M6", 47.9000, 71.2530], ["M6", 58.7000, 71.2530], ["M6", 69.5000, 71.2530], ["M6", 4.7000, 76.6530], ["M6", 15.5000, 76.6530], ["M6", 26.3000, 76.6530], ["M6", 37.1000, 76.6530], ["M6", 47.9000, 76.6530], ["M6", 58.7000, 76.6530], ["M6", 69.5000, 76.6530], ["M6", 4.7000, 82.0530], ["M6", 15.5000, 82.0530], ["M6", 26.3000, 82.0530], ["M6", 37.1000, 82.0530], ["M6", 47.9000, 82.0530], ["M6", 58.7000, 82.0530], ["M6", 69.5000, 82.0530], ["M6", 4.7000, 87.4530], ["M6", 15.5000, 87.4530], ["M6", 26.3000, 87.4530], ["M6", 37.1000, 87.4530], ["M6", 47.9000, 87.4530], ["M6", 58.7000, 87.4530], ["M6", 69.5000, 87.4530], ["M6", 4.7000, 92.8530], ["M6", 15.5000, 92.8530], ["M6", 26.3000, 92.8530], ["M6", 37.1000, 92.8530], ["M6", 47.9000, 92.8530], ["M6", 58.7000, 92.8530], ["M6", 69.5000, 92.8530], ["M6", 4.7000, 98.2530], ["M6", 15.5000, 98.2530], ["M6", 26.3000, 98.2530], ["M6", 37.1000, 98.2530], ["M6", 47.9000, 98.2530], ["M6", 58.7000, 98.2530], ["M6", 69.5000, 98.2530], ["M6", 4.7000, 103.6530], ["M6", 15.5000, 103.6530], ["M6", 26.3000, 103.6530], ["M6", 37.1000, 103.6530], ["M6", 47.9000, 103.6530], ["M6", 58.7000, 103.6530], ["M6", 69.5000, 103.6530], ["M6", 4.7000, 109.0530], ["M6", 15.5000, 109.0530], ["M6", 26.3000, 109.0530], ["M6", 37.1000, 109.0530], ["M6", 47.9000, 109.0530], ["M6", 58.7000, 109.0530], ["M6", 69.5000, 109.0530], ["M6", 4.7000, 114.4530], ["M6", 15.5000, 114.4530], ["M6", 26.3000, 114.4530], ["M6", 37.1000, 114.4530], ["M6", 47.9000, 114.4530], ["M6", 58.7000, 114.4530], ["M6", 69.5000, 114.4530], ["M6", 4.7000, 119.8530], ["M6", 15.5000, 119.8530], ["M6", 26.3000, 119.8530], ["M6", 37.1000, 119.8530], ["M6", 47.9000, 119.8530], ["M6", 58.7000, 119.8530], ["M6", 69.5000, 119.8530], ["M6", 4.7000, 125.2530], ["M6", 15.5000, 125.2530], ["M6", 26.3000, 125.2530], ["M6", 37.1000, 125.2530], ["M6", 47.9000, 125.2530], ["M6", 58.7000, 125.2530], ["M6", 69.5000, 125.2530], ["M6", 4.7000, 130.6530], ["M6", 15.5000, 130.6530], ["M6", 26.3000, 130.6530], ["M6", 37.1000, 130.6530], ["M6", 47.9000, 130.6530], ["M6", 58.7000, 130.6530], ["M6", 69.5000, 130.6530], ["M6", 4.7000, 136.0530], ["M6", 15.5000, 136.0530], ["M6", 26.3000, 136.0530], ["M6", 37.1000, 136.0530], ["M6", 47.9000, 136.0530], ["M6", 58.7000, 136.0530], ["M6", 69.5000, 136.0530], ["M6", 4.7000, 141.4530], ["M6", 15.5000, 141.4530], ["M6", 26.3000, 141.4530], ["M6", 37.1000, 141.4530], ["M6", 47.9000, 141.4530], ["M6", 58.7000, 141.4530], ["M6", 69.5000, 141.4530], ["M6", 4.7000, 146.8530], ["M6", 15.5000, 146.8530], ["M6", 26.3000, 146.8530], ["M6", 37.1000, 146.8530], ["M6", 47.9000, 146.8530], ["M6", 58.7000, 146.8530], ["M6", 69.5000, 146.8530], ["M6", 4.7000, 152.2530], ["M6", 15.5000, 152.2530], ["M6", 26.3000, 152.2530], ["M6", 37.1000, 152.2530], ["M6", 47.9000, 152.2530], ["M6", 58.7000, 152.2530], ["M6", 69.5000, 152.2530], ["M6", 4.7000, 157.6530], ["M6", 15.5000, 157.6530], ["M6", 26.3000, 157.6530], ["M6", 37.1000, 157.6530], ["M6", 47.9000, 157.6530], ["M6", 58.7000, 157.6530], ["M6", 69.5000, 157.6530], ["M6", 4.7000, 163.0530], ["M6", 15.5000, 163.0530], ["M6", 26.3000, 163.0530], ["M6", 37.1000, 163.0530], ["M6", 47.9000, 163.0530], ["M6", 58.7000, 163.0530], ["M6", 69.5000, 163.0530], ["M6", 4.7000, 168.4530], ["M6", 15.5000, 168.4530], ["M6", 26.3000, 168.4530], ["M6", 37.1000, 168.4530], ["M6", 47.9000, 168.4530], ["M6", 58.7000, 168.4530], ["M6", 69.5000, 168.4530], ["M6", 4.7000, 173.8530], ["M6", 15.5000, 173.8530], ["M6", 26.3000, 173.8530], ["M6", 37.1000, 173.8530], ["M6", 47.9000, 173.8530], ["M6", 58.7000, 173.8530], ["M6", 69.5000, 173.8530], ["M6", 4.7000, 179.2530], ["M6", 15.5000, 179.2530], ["M6", 26.3000, 179.2530], ["M6", 37.1000, 179.2530], ["M6", 47.9000, 179.2530], ["M6", 58.7000, 179.2530], ["M6", 69.5000, 179.2530], ["M6", 4.7000, 184.6530], ["M6", 15.5000, 184.6530], ["M6", 26.3000, 184.6530], ["M6", 37.1000, 184.6530], ["M6", 47.9000, 184.6530], ["M6", 58.7000, 184.6530], ["M6", 69.5000, 184.6530], ["M6", 4.7000, 190.0530], ["M6", 15.5000, 190.0530], ["M6", 26.3000, 190.0530], ["M6", 37.1000, 190.0530], ["M6", 47.9000, 190.0530], ["M6", 58.7000, 190.0530], ["M6", 69.5000, 190.0530], ["M6", 4.7000, 195.4530], ["M6", 15.5000, 195.4530], ["M6", 26.3000, 195.4530], ["M6", 37.1000, 195.4530], ["M6", 47.9000, 195.4530], ["M6", 58.7000, 195.4530], ["M6", 69.5000, 195.4530]]
