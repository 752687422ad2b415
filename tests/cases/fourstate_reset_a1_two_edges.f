+release_edges=2
+first=2
+last=2
