# Supply feed points of afc_loop for the drop analysis: where the top's M7 straps cross the loop's M6 straps.
# Written by scripts/power_sources.py from the routed layouts; do not edit.
[power]
sources.VDD = [["M6", 5.9800, 1.4370], ["M6", 16.7800, 1.4370], ["M6", 27.5800, 1.4370], ["M6", 38.3800, 1.4370], ["M6", 49.1800, 1.4370], ["M6", 59.9800, 1.4370], ["M6", 70.7800, 1.4370], ["M6", 5.9800, 6.8370], ["M6", 16.7800, 6.8370], ["M6", 27.5800, 6.8370], ["M6", 38.3800, 6.8370], ["M6", 49.1800, 6.8370], ["M6", 59.9800, 6.8370], ["M6", 70.7800, 6.8370], ["M6", 5.9800, 12.2370], ["M6", 16.7800, 12.2370], ["M6", 27.5800, 12.2370], ["M6", 38.3800, 12.2370], ["M6", 49.1800, 12.2370], ["M6", 59.9800, 12.2370], ["M6", 70.7800, 12.2370], ["M6", 5.9800, 17.6370], ["M6", 16.7800, 17.6370], ["M6", 27.5800, 17.6370], ["M6", 38.3800, 17.6370], ["M6", 49.1800, 17.6370], ["M6", 59.9800, 17.6370], ["M6", 70.7800, 17.6370], ["M6", 5.9800, 23.0370], ["M6", 16.7800, 23.0370], ["M6", 27.5800, 23.0370], ["M6", 38.3800, 23.0370], ["M6", 49.1800, 23.0370], ["M6", 59.9800, 23.0370], ["M6", 70.7800, 23.0370], ["M6", 5.9800, 28.4370], ["M6", 16.7800, 28.4370], ["M6", 27.5800, 28.4370], ["M6", 38.3800, 28.4370], ["M6", 49.1800, 28.4370], ["M6", 59.9800, 28.4370], ["M6", 70.7800, 28.4370], ["M6", 5.9800, 33.8370], ["M6", 16.7800, 33.8370], ["M6", 27.5800, 33.8370], ["M6", 38.3800, 33.8370], ["M6", 49.1800, 33.8370], ["M6", 59.9800, 33.8370], ["M6", 70.7800, 33.8370], ["M6", 5.9800, 39.2370], ["M6", 16.7800, 39.2370], ["M6", 27.5800, 39.2370], ["M6", 38.3800, 39.2370], ["M6", 49.1800, 39.2370], ["M6", 59.9800, 39.2370], ["M6", 70.7800, 39.2370], ["M6", 5.9800, 44.6370], ["M6", 16.7800, 44.6370], ["M6", 27.5800, 44.6370], ["M6", 38.3800, 44.6370], ["M6", 49.1800, 44.6370], ["M6", 59.9800, 44.6370], ["M6", 70.7800, 44.6370], ["M6", 5.9800, 50.0370], ["M6", 16.7800, 50.0370], ["M6", 27.5800, 50.0370], ["M6", 38.3800, 50.0370], ["M6", 49.1800, 50.0370], ["M6", 59.9800, 50.0370], ["M6", 70.7800, 50.0370], ["M6", 5.9800, 55.4370], ["M6", 16.7800, 55.4370], ["M6", 27.5800, 55.4370], ["M6", 38.3800, 55.4370], ["M6", 49.1800, 55.4370], ["M6", 59.9800, 55.4370], ["M6", 70.7800, 55.4370], ["M6", 5.9800, 60.8370], ["M6", 16.7800, 60.8370], ["M6", 27.5800, 60.8370], ["M6", 38.3800, 60.8370], ["M6", 49.1800, 60.8370], ["M6", 59.9800, 60.8370], ["M6", 70.7800, 60.8370], ["M6", 5.9800, 66.2370], ["M6", 16.7800, 66.2370], ["M6", 27.5800, 66.2370], ["M6", 38.3800, 66.2370], ["M6", 49.1800, 66.2370], ["M6", 59.9800, 66.2370], ["M6", 70.7800, 66.2370], ["M6", 5.9800, 71.6370], ["M6", 16.7800, 71.6370], ["M6", 27.5800, 71.6370], ["M6", 38.3800, 71.6370], ["M6", 49.1800, 71.6370], ["M6", 59.9800, 71.6370], ["M6", 70.7800, 71.6370], ["M6", 5.9800, 77.0370], ["M6", 16.7800, 77.0370], ["M6", 27.5800, 77.0370], ["M6", 38.3800, 77.0370], ["M6", 49.1800, 77.0370], ["M6", 59.9800, 77.0370], ["M6", 70.7800, 77.0370], ["M6", 5.9800, 82.4370], ["M6", 16.7800, 82.4370], ["M6", 27.5800, 82.4370], ["M6", 38.3800, 82.4370], ["M6", 49.1800, 82.4370], ["M6", 59.9800, 82.4370], ["M6", 70.7800, 82.4370], ["M6", 5.9800, 87.8370], ["M6", 16.7800, 87.8370], ["M6", 27.5800, 87.8370], ["M6", 38.3800, 87.8370], ["M6", 49.1800, 87.8370], ["M6", 59.9800, 87.8370], ["M6", 70.7800, 87.8370], ["M6", 5.9800, 93.2370], ["M6", 16.7800, 93.2370], ["M6", 27.5800, 93.2370], ["M6", 38.3800, 93.2370], ["M6", 49.1800, 93.2370], ["M6", 59.9800, 93.2370], ["M6", 70.7800, 93.2370], ["M6", 5.9800, 98.6370], ["M6", 16.7800, 98.6370], ["M6", 27.5800, 98.6370], ["M6", 38.3800, 98.6370], ["M6", 49.1800, 98.6370], ["M6", 59.9800, 98.6370], ["M6", 70.7800, 98.6370], ["M6", 5.9800, 104.0370], ["M6", 16.7800, 104.0370], ["M6", 27.5800, 104.0370], ["M6", 38.3800, 104.0370], ["M6", 49.1800, 104.0370], ["M6", 59.9800, 104.0370], ["M6", 70.7800, 104.0370], ["M6", 5.9800, 109.4370], ["M6", 16.7800, 109.4370], ["M6", 27.5800, 109.4370], ["M6", 38.3800, 109.4370], ["M6", 49.1800, 109.4370], ["M6", 59.9800, 109.4370], ["M6", 70.7800, 109.4370], ["M6", 5.9800, 114.8370], ["M6", 16.7800, 114.8370], ["M6", 27.5800, 114.8370], ["M6", 38.3800, 114.8370], ["M6", 49.1800, 114.8370], ["M6", 59.9800, 114.8370], ["M6", 70.7800, 114.8370], ["M6", 5.9800, 120.2370], ["M6", 16.7800, 120.2370], ["M6", 27.5800, 120.2370], ["M6", 38.3800, 120.2370], ["M6", 49.1800, 120.2370], ["M6", 59.9800, 120.2370], ["M6", 70.7800, 120.2370], ["M6", 5.9800, 125.6370], ["M6", 16.7800, 125.6370], ["M6", 27.5800, 125.6370], ["M6", 38.3800, 125.6370], ["M6", 49.1800, 125.6370], ["M6", 59.9800, 125.6370], ["M6", 70.7800, 125.6370], ["M6", 5.9800, 131.0370], ["M6", 16.7800, 131.0370], ["M6", 27.5800, 131.0370], ["M6", 38.3800, 131.0370], ["M6", 49.1800, 131.0370], ["M6", 59.9800, 131.0370], ["M6", 70.7800, 131.0370], ["M6", 5.9800, 136.4370], ["M6", 16.7800, 136.4370], ["M6", 27.5800, 136.4370], ["M6", 38.3800, 136.4370], ["M6", 49.1800, 136.4370], ["M6", 59.9800, 136.4370], ["M6", 70.7800, 136.4370], ["M6", 5.9800, 141.8370], ["M6", 16.7800, 141.8370], ["M6", 27.5800, 141.8370], ["M6", 38.3800, 141.8370], ["M6", 49.1800, 141.8370], ["M6", 59.9800, 141.8370], ["M6", 70.7800, 141.8370], ["M6", 5.9800, 147.2370], ["M6", 16.7800, 147.2370], ["M6", 27.5800, 147.2370], ["M6", 38.3800, 147.2370], ["M6", 49.1800, 147.2370], ["M6", 59.9800, 147.2370], ["M6", 70.7800, 147.2370], ["M6", 5.9800, 152.6370], ["M6", 16.7800, 152.6370], ["M6", 27.5800, 152.6370], ["M6", 38.3800, 152.6370], ["M6", 49.1800, 152.6370], ["M6", 59.9800, 152.6370], ["M6", 70.7800, 152.6370], ["M6", 5.9800, 158.0370], ["M6", 16.7800, 158.0370], ["M6", 27.5800, 158.0370], ["M6", 38.3800, 158.0370], ["M6", 49.1800, 158.0370], ["M6", 59.9800, 158.0370], ["M6", 70.7800, 158.0370], ["M6", 5.9800, 163.4370], ["M6", 16.7800, 163.4370], ["M6", 27.5800, 163.4370], ["M6", 38.3800, 163.4370], ["M6", 49.1800, 163.4370], ["M6", 59.9800, 163.4370], ["M6", 70.7800, 163.4370], ["M6", 5.9800, 168.8370], ["M6", 16.7800, 168.8370], ["M6", 27.5800, 168.8370], ["M6", 38.3800, 168.8370], ["M6", 49.1800, 168.8370], ["M6", 59.9800, 168.8370], ["M6", 70.7800, 168.8370], ["M6", 5.9800, 174.2370], ["M6", 16.7800, 174.2370], ["M6", 27.5800, 174.2370], ["M6", 38.3800, 174.2370], ["M6", 49.1800, 174.2370], ["M6", 59.9800, 174.2370], ["M6", 70.7800, 174.2370], ["M6", 5.9800, 179.6370], ["M6", 16.7800, 179.6370], ["M6", 27.5800, 179.6370], ["M6", 38.3800, 179.6370], ["M6", 49.1800, 179.6370], ["M6", 59.9800, 179.6370], ["M6", 70.7800, 179.6370], ["M6", 5.9800, 185.0370], ["M6", 16.7800, 185.0370], ["M6", 27.5800, 185.0370], ["M6", 38.3800, 185.0370], ["M6", 49.1800, 185.0370], ["M6", 59.9800, 185.0370], ["M6", 70.7800, 185.0370], ["M6", 5.9800, 190.4370], ["M6", 16.7800, 190.4370], ["M6", 27.5800, 190.4370], ["M6", 38.3800, 190.4370], ["M6", 49.1800, 190.4370], ["M6", 59.9800, 190.4370], ["M6", 70.7800, 190.4370], ["M6", 5.9800, 195.8370], ["M6", 16.7800, 195.8370], ["M6", 27.5800, 195.8370], ["M6", 38.3800, 195.8370], ["M6", 49.1800, 195.8370], ["M6", 59.9800, 195.8370], ["M6", 70.7800, 195.8370]]
sources.VSS = [["M6", 4.9880, 1.0530], ["M6", 15.7880, 1.0530], ["M6", 26.5880, 1.0530], ["M6", 37.3880, 1.0530], ["M6", 48.1880, 1.0530], ["M6", 58.9880, 1.0530], ["M6", 69.7880, 1.0530], ["M6", 4.9880, 6.4530], ["M6", 15.7880, 6.4530], ["M6", 26.5880, 6.4530], ["M6", 37.3880, 6.4530], ["M6", 48.1880, 6.4530], ["M6", 58.9880, 6.4530], ["M6", 69.7880, 6.4530], ["M6", 4.9880, 11.8530], ["M6", 15.7880, 11.8530], ["M6", 26.5880, 11.8530], ["M6", 37.3880, 11.8530], ["M6", 48.1880, 11.8530], ["M6", 58.9880, 11.8530], ["M6", 69.7880, 11.8530], ["M6", 4.9880, 17.2530], ["M6", 15.7880, 17.2530], ["M6", 26.5880, 17.2530], ["M6", 37.3880, 17.2530], ["M6", 48.1880, 17.2530], ["M6", 58.9880, 17.2530], ["M6", 69.7880, 17.2530], ["M6", 4.9880, 22.6530], ["M6", 15.7880, 22.6530], ["M6", 26.5880, 22.6530], ["M6", 37.3880, 22.6530], ["M6", 48.1880, 22.6530], ["M6", 58.9880, 22.6530], ["M6", 69.7880, 22.6530], ["M6", 4.9880, 28.0530], ["M6", 15.7880, 28.0530], ["M6", 26.5880, 28.0530], ["M6", 37.3880, 28.0530], ["M6", 48.1880, 28.0530], ["M6", 58.9880, 28.0530], ["M6", 69.7880, 28.0530], ["M6", 4.9880, 33.4530], ["M6", 15.7880, 33.4530], ["M6", 26.5880, 33.4530], ["M6", 37.3880, 33.4530], ["M6", 48.1880, 33.4530], ["M6", 58.9880, 33.4530], ["M6", 69.7880, 33.4530], ["M6", 4.9880, 38.8530], ["M6", 15.7880, 38.8530], ["M6", 26.5880, 38.8530], ["M6", 37.3880, 38.8530], ["M6", 48.1880, 38.8530], ["M6", 58.9880, 38.8530], ["M6", 69.7880, 38.8530], ["M6", 4.9880, 44.2530], ["M6", 15.7880, 44.2530], ["M6", 26.5880, 44.2530], ["M6", 37.3880, 44.2530], ["M6", 48.1880, 44.2530], ["M6", 58.9880, 44.2530], ["M6", 69.7880, 44.2530], ["M6", 4.9880, 49.6530], ["M6", 15.7880, 49.6530], ["M6", 26.5880, 49.6530], ["M6", 37.3880, 49.6530], ["M6", 48.1880, 49.6530], ["M6", 58.9880, 49.6530], ["M6", 69.7880, 49.6530], ["M6", 4.9880, 55.0530], ["M6", 15.7880, 55.0530], ["M6", 26.5880, 55.0530], ["M6", 37.3880, 55.0530], ["M6", 48.1880, 55.0530], ["M6", 58.9880, 55.0530], ["M6", 69.7880, 55.0530], ["M6", 4.9880, 60.4530], ["M6", 15.7880, 60.4530], ["M6", 26.5880, 60.4530], ["M6", 37.3880, 60.4530], ["M6", 48.1880, 60.4530], ["M6", 58.9880, 60.4530], ["M6", 69.7880, 60.4530], ["M6", 4.9880, 65.8530], ["M6", 15.7880, 65.8530], ["M6", 26.5880, 65.8530], ["M6", 37.3880, 65.8530], ["M6", 48.1880, 65.8530], ["M6", 58.9880, 65.8530], ["M6", 69.7880, 65.8530], ["M6", 4.9880, 71.2530], ["M6", 15.7880, 71.2530], ["M6", 26.5880, 71.2530], ["M6", 37.3880, 71.2530], ["M6", 48.1880, 71.2530], ["M6", 58.9880, 71.2530], ["M6", 69.7880, 71.2530], ["M6", 4.9880, 76.6530], ["M6", 15.7880, 76.6530], ["M6", 26.5880, 76.6530], ["M6", 37.3880, 76.6530], ["M6", 48.1880, 76.6530], ["M6", 58.9880, 76.6530], ["M6", 69.7880, 76.6530], ["M6", 4.9880, 82.0530], ["M6", 15.7880, 82.0530], ["M6", 26.5880, 82.0530], ["M6", 37.3880, 82.0530], ["M6", 48.1880, 82.0530], ["M6", 58.9880, 82.0530], ["M6", 69.7880, 82.0530], ["M6", 4.9880, 87.4530], ["M6", 15.7880, 87.4530], ["M6", 26.5880, 87.4530], ["M6", 37.3880, 87.4530], ["M6", 48.1880, 87.4530], ["M6", 58.9880, 87.4530], ["M6", 69.7880, 87.4530], ["M6", 4.9880, 92.8530], ["M6", 15.7880, 92.8530], ["M6", 26.5880, 92.8530], ["M6", 37.3880, 92.8530], ["M6", 48.1880, 92.8530], ["M6", 58.9880, 92.8530], ["M6", 69.7880, 92.8530], ["M6", 4.9880, 98.2530], ["M6", 15.7880, 98.2530], ["M6", 26.5880, 98.2530], ["M6", 37.3880, 98.2530], ["M6", 48.1880, 98.2530], ["M6", 58.9880, 98.2530], ["M6", 69.7880, 98.2530], ["M6", 4.9880, 103.6530], ["M6", 15.7880, 103.6530], ["M6", 26.5880, 103.6530], ["M6", 37.3880, 103.6530], ["M6", 48.1880, 103.6530], ["M6", 58.9880, 103.6530], ["M6", 69.7880, 103.6530], ["M6", 4.9880, 109.0530], ["M6", 15.7880, 109.0530], ["M6", 26.5880, 109.0530], ["M6", 37.3880, 109.0530], ["M6", 48.1880, 109.0530], ["M6", 58.9880, 109.0530], ["M6", 69.7880, 109.0530], ["M6", 4.9880, 114.4530], ["M6", 15.7880, 114.4530], ["M6", 26.5880, 114.4530], ["M6", 37.3880, 114.4530], ["M6", 48.1880, 114.4530], ["M6", 58.9880, 114.4530], ["M6", 69.7880, 114.4530], ["M6", 4.9880, 119.8530], ["M6", 15.7880, 119.8530], ["M6", 26.5880, 119.8530], ["M6", 37.3880, 119.8530], ["M6", 48.1880, 119.8530], ["M6", 58.9880, 119.8530], ["M6", 69.7880, 119.8530], ["M6", 4.9880, 125.2530], ["M6", 15.7880, 125.2530], ["M6", 26.5880, 125.2530], ["M6", 37.3880, 125.2530], ["M6", 48.1880, 125.2530], ["M6", 58.9880, 125.2530], ["M6", 69.7880, 125.2530], ["M6", 4.9880, 130.6530], ["M6", 15.7880, 130.6530], ["M6", 26.5880, 130.6530], ["M6", 37.3880, 130.6530], ["M6", 48.1880, 130.6530], ["M6", 58.9880, 130.6530], ["M6", 69.7880, 130.6530], ["M6", 4.9880, 136.0530], ["M6", 15.7880, 136.0530], ["M6", 26.5880, 136.0530], ["M6", 37.3880, 136.0530], ["M6", 48.1880, 136.0530], ["M6", 58.9880, 136.0530], ["M6", 69.7880, 136.0530], ["M6", 4.9880, 141.4530], ["M6", 15.7880, 141.4530], ["M6", 26.5880, 141.4530], ["M6", 37.3880, 141.4530], ["M6", 48.1880, 141.4530], ["M6", 58.9880, 141.4530], ["M6", 69.7880, 141.4530], ["M6", 4.9880, 146.8530], ["M6", 15.7880, 146.8530], ["M6", 26.5880, 146.8530], ["M6", 37.3880, 146.8530], ["M6", 48.1880, 146.8530], ["M6", 58.9880, 146.8530], ["M6", 69.7880, 146.8530], ["M6", 4.9880, 152.2530], ["M6", 15.7880, 152.2530], ["M6", 26.5880, 152.2530], ["M6", 37.3880, 152.2530], ["M6", 48.1880, 152.2530], ["M6", 58.9880, 152.2530], ["M6", 69.7880, 152.2530], ["M6", 4.9880, 157.6530], ["M6", 15.7880, 157.6530], ["M6", 26.5880, 157.6530], ["M6", 37.3880, 157.6530], ["M6", 48.1880, 157.6530], ["M6", 58.9880, 157.6530], ["M6", 69.7880, 157.6530], ["M6", 4.9880, 163.0530], ["M6", 15.7880, 163.0530], ["M6", 26.5880, 163.0530], ["M6", 37.3880, 163.0530], ["M6", 48.1880, 163.0530], ["M6", 58.9880, 163.0530], ["M6", 69.7880, 163.0530], ["M6", 4.9880, 168.4530], ["M6", 15.7880, 168.4530], ["M6", 26.5880, 168.4530], ["M6", 37.3880, 168.4530], ["M6", 48.1880, 168.4530], ["M6", 58.9880, 168.4530], ["M6", 69.7880, 168.4530], ["M6", 4.9880, 173.8530], ["M6", 15.7880, 173.8530], ["M6", 26.5880, 173.8530], ["M6", 37.3880, 173.8530], ["M6", 48.1880, 173.8530], ["M6", 58.9880, 173.8530], ["M6", 69.7880, 173.8530], ["M6", 4.9880, 179.2530], ["M6", 15.7880, 179.2530], ["M6", 26.5880, 179.2530], ["M6", 37.3880, 179.2530], ["M6", 48.1880, 179.2530], ["M6", 58.9880, 179.2530], ["M6", 69.7880, 179.2530], ["M6", 4.9880, 184.6530], ["M6", 15.7880, 184.6530], ["M6", 26.5880, 184.6530], ["M6", 37.3880, 184.6530], ["M6", 48.1880, 184.6530], ["M6", 58.9880, 184.6530], ["M6", 69.7880, 184.6530], ["M6", 4.9880, 190.0530], ["M6", 15.7880, 190.0530], ["M6", 26.5880, 190.0530], ["M6", 37.3880, 190.0530], ["M6", 48.1880, 190.0530], ["M6", 58.9880, 190.0530], ["M6", 69.7880, 190.0530], ["M6", 4.9880, 195.4530], ["M6", 15.7880, 195.4530], ["M6", 26.5880, 195.4530], ["M6", 37.3880, 195.4530], ["M6", 48.1880, 195.4530], ["M6", 58.9880, 195.4530], ["M6", 69.7880, 195.4530]]
