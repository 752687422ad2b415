+poison_edges=10
+first=3
