# Cells that the zero-prompt ECO removes from revision A: the old fan-in cones
# of the changed registers, with their buffers. Written by scripts/eco_frozen.py
# from the ECO stage's report; make eco-frozen writes it again.

[frozen]
except = [
    "fanout9649",
    "g_lane*0*.u_lane.u_loop.u_cordic._0734_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0735_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0738_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0739_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0740_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0743_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0744_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0747_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0748_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0750_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0753_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0754_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0755_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0756_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0757_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0758_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0759_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0763_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0764_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0765_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0766_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0767_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0768_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0770_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0771_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0772_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0773_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0776_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0777_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0778_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0779_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0780_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0781_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0782_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0783_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0784_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0785_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0786_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0787_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0788_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0789_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0790_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0791_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0792_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0793_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0794_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0795_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0796_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0797_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0798_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0799_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0800_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0801_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0802_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0803_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0804_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0807_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0808_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0809_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0810_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0811_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0812_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0813_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0814_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0815_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0816_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0817_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0818_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0819_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0821_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0822_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0823_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0824_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0825_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0826_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0827_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0828_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0829_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0830_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0831_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0833_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0834_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0835_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0836_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0837_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0838_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0839_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0840_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0841_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0842_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0843_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0844_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0845_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0846_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0847_",
    "g_lane*0*.u_lane.u_loop.u_cordic._0880_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1365_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1366_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1367_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1368_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1369_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1370_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1371_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1372_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1373_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1374_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1375_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1376_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1377_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1378_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1379_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1380_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1381_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1382_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1383_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1384_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1385_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1386_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1387_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1388_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1389_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1390_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1391_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1392_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1393_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1394_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1395_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1396_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1397_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1398_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1399_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1400_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1401_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1402_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1403_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1404_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1405_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1406_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1407_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1408_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1409_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1410_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1411_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1412_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1413_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1414_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1415_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1416_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1417_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1418_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1419_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1420_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1421_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1422_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1423_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1424_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1425_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1426_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1427_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1428_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1429_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1430_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1431_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1432_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1433_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1434_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1435_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1436_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1437_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1438_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1439_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1440_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1441_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1442_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1443_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1444_",
    "g_lane*0*.u_lane.u_loop.u_cordic._1445_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0763_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0770_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0771_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0772_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0773_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0774_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0775_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0776_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0778_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0779_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0780_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0781_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0782_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0783_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0784_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0785_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0786_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0787_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0788_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0789_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0790_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0791_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0792_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0793_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0794_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0795_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0796_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0797_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0798_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0799_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0800_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0801_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0802_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0803_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0804_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0805_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0806_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0807_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0808_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0809_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0810_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0812_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0813_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0814_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0815_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0816_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0817_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0818_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0819_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0820_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0821_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0823_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0824_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0825_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0826_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0827_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0828_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0829_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0830_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0831_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0832_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0833_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0834_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0835_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0837_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0838_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0839_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0840_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0841_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0842_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0843_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0844_",
    "g_lane*1*.u_lane.u_loop.u_cordic._0845_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1365_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1366_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1367_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1368_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1369_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1370_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1371_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1372_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1373_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1374_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1375_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1376_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1377_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1378_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1379_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1380_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1381_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1382_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1383_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1384_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1385_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1386_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1387_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1388_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1389_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1390_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1391_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1392_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1393_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1394_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1395_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1396_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1397_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1398_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1399_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1400_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1401_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1402_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1403_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1404_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1405_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1406_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1407_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1408_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1409_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1410_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1411_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1412_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1413_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1414_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1415_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1416_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1417_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1418_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1419_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1420_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1421_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1422_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1423_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1424_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1425_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1426_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1427_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1428_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1429_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1430_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1431_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1432_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1433_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1434_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1435_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1436_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1437_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1438_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1439_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1440_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1441_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1442_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1443_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1444_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1445_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1446_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1447_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1448_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1449_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1450_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1451_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1452_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1453_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1454_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1455_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1456_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1457_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1458_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1459_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1460_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1461_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1462_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1463_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1464_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1465_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1466_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1467_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1468_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1469_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1470_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1471_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1472_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1473_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1474_",
    "g_lane*1*.u_lane.u_loop.u_cordic._1475_",
    "rebuffer1034",
    "rebuffer1041",
    "rebuffer3966",
    "rebuffer4189",
    "rebuffer4250",
    "rebuffer4262",
    "rebuffer4764",
    "rebuffer4936",
    "rebuffer4940",
    "rebuffer612",
    "rebuffer655",
    "rebuffer656",
    "rebuffer8205",
    "rebuffer8246",
    "rebuffer8247",
    "rebuffer8286",
    "remap10559",
]
