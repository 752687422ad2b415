+first=5
+last=5
