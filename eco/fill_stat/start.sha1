# written by make fill-stat-start: the 1.1 layout that the FILLSTAT ECO starts from
79078a8024510c1b9688e0520dee3767a65d566e  6_final.odb
0cd342cf8444c386fc8c939afd9586de01694d00  6_final.def
2d2f788adea8daf9cd48ddece9f34cffca2ee223  6_final.v
