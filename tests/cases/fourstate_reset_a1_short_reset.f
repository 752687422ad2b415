+first=7
+last=7
