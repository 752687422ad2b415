+first=6
+last=6
